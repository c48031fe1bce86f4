include = "signoff/imp_mapper.limits.toml"
name = "imp_mapper_v2"
# The copy of the release sources with the ECO 1 and release 2.0 patches (make v2-sources)
design = "build/imp_mapper_v2/src/design.json"
# The timing audits of a flat 95,000-cell layout take over an hour each at the slow corner.
patience = 8

[files]
synth = "build/imp_mapper_v2/synth/imp_mapper.v"
def = "build/imp_mapper_v2/final/imp_mapper.def"
gds = "build/imp_mapper_v2/final/imp_mapper.gds"

# Release 1.1's final layout, whose interface the new layout keeps
[frozen]
start = "build/imp_mapper_eco1/final/imp_mapper.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 places and routes the clock-gated design anew on release 1.1's outline and pins, so only the interface is held"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]"]
reason = "argument bits 27:20 of a configuration word are defined by no opcode"

# Functional inputs while shifting
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["flx*", "req_*"]
reason = "in shift the tester holds the functional inputs still, and clk_scan reaches the registers only while scan_en is high, so no register behind these pins takes its data input in this mode"

# Outside pins
[[crossing]]
scheme = "synchroniser"
from = ["occ_trigger_flx", "occ_trigger_odu"]
reason = "capture triggers from the test controller, synchronized inside each OCC"

[[crossing]]
scheme = "reset"
from = ["rst_flx_n", "rst_odu_n"]
reason = "asynchronous reset pins, each released through its domain's reset synchronizer"

# Domain-in-reset flags
[[crossing]]
scheme = "reset"
from = ["u_reset_flx.rst", "u_reset_odu.rst"]
reason = "each domain's in-reset flag enters the other domain through a two-flop synchronizer"

# Toggles and Gray counts
[[crossing]]
scheme = "synchroniser"
from = ["u_calendar_sync.message_seen", "u_calendar_sync.message_toggle", "u_calendar_sync.request_seen", "u_calendar_sync.request_toggle", "u_fill_tracker.count_gray", "u_fill_tracker.snapshot_seen", "u_fill_tracker.snapshot_toggle"]
reason = "handshake toggles and their echoes, and the committed counts in Gray code, each through a two-flop synchronizer"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_fill_tracker.snapshot_entry", "u_fill_tracker.snapshot_count", "u_fill_tracker.snapshot_generation", "u_fill_tracker.snapshot_lap"]
reason = "a ring-position snapshot is held from its toggle until the echo returns, and is taken only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_slot_buffer.ring_class"]
reason = "class flags of an entry are written before its block is committed and read only below the synchronized committed count"

[[crossing]]
scheme = "other"
from = ["u_fill_tracker.entry_lap"]
reason = "a ring entry's pass mark is taken by a single flop with each macro read, to find an entry written again; the mark changes at least a clk_flx cycle before the line writes the entry, so a mark taken as it changes comes with a block read before the write, and either value is safe"

[[crossing]]
scheme = "qualified"
from = ["u_calendar_sync.message_phy_c", "u_calendar_sync.message_mismatch_count", "u_calendar_sync.message_mismatch", "u_calendar_sync.message_lost", "u_calendar_sync.message_lock", "u_calendar_sync.message_generation", "u_calendar_sync.message_disagree", "u_calendar_sync.message_c", "u_calendar_sync.provisioned", "u_calendar_sync.enable", "u_calendar_sync.dropped_count"]
reason = "the table message from clk_flx is held from its toggle until the echo returns, and is taken only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_calendar_sync.queue", "u_calendar_sync.queue_sent"]
reason = "a queued calendar or enable write is held from its request toggle until the echo returns, and is taken only after the synchronized toggle"

[[coverage.exclude]]
module = "read_scheduler"
text = ["default: p3_kind[o] = KIND_ZERO;"]
reason = "the idle adaptor decides ring, idle or filler for every lane up to the word's count, which is the count that selects the lane here, so the decision is never none"

[[coverage.exclude]]
module = "fill_tracker"
text = ["if (lead_pair == 4'(PAIRS - 1)) begin"]
reason = "the commit pointer restarts when the second PHY writes its first pair after lock, pair 0 of a round, and the leading PHY is at most 8 blocks ahead, so it stands at pair 4 or earlier and never at the last pair"

# Power at the typical corner over the workload window, from 103.7 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 80.0
