# Command lines of the synthesis, layout and equivalence tools

SYNTHESIS = gatesyn tools/synthesis.tcl
ROUTER = laypnr -threads $(THREADS) -exit
EQUIVALENCE = tools/equivalence.sh
