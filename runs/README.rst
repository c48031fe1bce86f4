Runs
====

Each row is one run of the flow that decided something, failed ones too.
Timing is at SS (0.63 V, 100 C) in func mode with 5% OCV and the setup
uncertainty, ideal clocks and placement parasitics, as the router's timer
reports it after the named stage. No run has reached clock tree synthesis or
routing yet, so hold, overflow and DRC are not measured. Every figure rests on
the macro's typical-only timing view, derated by 10%, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 12 13 12 15 10 8 8 8 14

   * - run
     - RTL
     - stage reached
     - WNS clk_odu / clk_flx (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - first whole RTL
     - synthesis
     - -235 (estimate)
     - -65,309
     - n/a
     - n/a
     - n/a
     - 13,910 with macros
   * - `place-1 <place-1.rst>`_
     - first whole RTL
     - placement, chains stretched
     - -5.3 / +138
     - -10.7
     - n/a
     - n/a
     - n/a
     - about 15,500
   * - `place-2 <place-2.rst>`_
     - read side's first commit
     - placement
     - +28.7 / +180.7 (-81.9 at global placement)
     - 0
     - n/a
     - n/a
     - n/a
     - 15,544
