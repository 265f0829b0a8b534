Release 1.0
===========

Release 1.0 is run 12 of both revisions. Run 12 is the layout of the second RTL freeze with three
changes to the flow since run 9: an antenna diode beside every input pin (`Input diodes and the
strict antenna deck <input_diodes.rst>`_), the kit's via resistance and each corner's wire
capacitance in timing repair and in the final reports, and hold repaired to the flow's 0.1 ns
margin after routing (`Correlation between the flow and sign-off
<flow_signoff_correlation.rst>`_). Revision B (run 12b) is the unchanged ECO script on run 12's
routed database.

``make signoff`` ran once from a clean checkout of commit a1b3a14 with an empty home folder:
synthesis, both layouts, both view sets with their checks, the sign-off command with
``--release`` on each revision, and the own checks on each. It took 32 minutes on 14 sign-off jobs and ended
with exit status 0. The layouts it built are bit for bit those of the run-12 builds that the
figures below were first read from (equal final DEFs).

Verdicts
--------

Both revisions passed every check at the release bars, where nothing may be open. Every check
that applies passed, and the record check found every main figure within 2% of
runs/signoff.csv::

    signoff run signoff/bartin_lde.toml --release -j 14
    PASS  bench        14 of 14 items passed, 32 s
    PASS  slack        39 of 39 items passed, 97 s
    PASS  gatesim      20 of 20 items passed, 373 s
    PASS  mutants      2 of 2 items passed, 404 s
          note: survivor 9, 14, 17, 25 (all)
    PASS  ir           2 of 2 items passed, 419 s
    PASS  lvs          10 of 10 items passed, 537 s
    PASS  drc          3 of 3 items passed, 559 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: setup_slack_ns=0.80759 hold_slack_ns=0.096576 power_mw=59.792 cell_area_um2=9.2757e+05
    SIGNOFF PASS bartin_lde: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/bartin_lde_b.toml --release -j 14
    PASS  electrical   19 of 19 items passed, 101 s
          slew/func/slow_1p08V_125C 0 pins over; worst res_data[32] 0.8425 ns (at most 0.9)
    PASS  frozen       7 of 7 items passed, 216 s
    PASS  goals        4 of 4 items passed, 0 s
          eco_changed_pct 0.067895 (at most 4)
    PASS  record       17 of 17 items passed, 0 s
    figures: setup_slack_ns=0.80759 hold_slack_ns=0.076563 eco_changed_pct=0.067895
    SIGNOFF PASS bartin_lde_b: 31 passed; not applicable: rebuilt, levels, faults

The checks not applicable are ``frozen`` (the base freezes nothing), ``rebuilt`` (no committed
view), ``levels`` (one flat level) and ``faults`` (no project fault). The ECO added 38 cells, 37
for slew and one for hold, and resized, moved or removed none::

    ECO BUDGET 38 of 55977 base instances changed or added (0.07%, at most 4%)
    ECO BUDGET 1113 hold cells, 9201 of 927877 um2 (0.99%, under 8%)

Both view sets passed their check, every model within 3.5 ps of its block::

    VIEWS A bartin_lde_a_func_slow.lib: 1042 port times, worst difference -3.5 ps at axi_awvalid max
    VIEWS A bartin_lde_a_shift_slow.lib: 1058 port times, worst difference -3.5 ps at scan_out[6] min
    VIEWS A PASS
    VIEWS B PASS

The figures of runs/signoff.csv were written before, by a whole run of each revision with
``--record`` on the same layouts (``signoff run signoff/bartin_lde.toml --record`` and the same for
``bartin_lde_b.toml``), since ``--release`` and ``--record`` do not combine. Both also gave
SIGNOFF PASS.

Worst paths
-----------

The worst path of each clock, from the release runs' timing reports (``python3
scripts/worst_paths.py build/signoff/bartin_lde``), setup at the slow corner and hold at the fast
one. Launch and capture clock are the clock network delays to the two registers; data is the
path from the launching register's clock pin to the end.

.. list-table:: Worst setup, slow corner (ns)
   :header-rows: 1

   * - mode, clock
     - slack A
     - slack B
     - from
     - to
     - launch clock, data, capture clock
   * - ``func``, ``core_clk``
     - +0.808
     - +0.808
     - ``u_lane[0].u_unit.request[4]``
     - ``u_lane[4].u_unit.u_step_gate.u_gate`` (enable)
     - 2.190, 5.605 in 28 cells, 8.862
   * - ``func``, ``axi_clk``
     - +2.249
     - +2.376
     - ``axi_araddr[6]`` (7.5 ns input delay)
     - ``u_regs.axi_rdata[12]`` (A), ``axi_rdata[10]`` (B)
     - 0, 14.067 in 23 cells, 16.953
   * - ``func``, ``fs_clk``
     - +1.820
     - +1.820
     - ``fs_in_valid`` (4.5 ns input delay)
     - ``u_fs_stage1.out_data[95]`` (load enable)
     - 1.409, 7.401 in 15 cells, 11.280
   * - ``shift``, ``core_clk``
     - +28.373
     - +28.373
     - ``u_bank[1].u_unit.captured_data[31]``
     - ``scan_out[5]`` (8 ns output delay)
     - 2.140, 2.392 in 7 cells, 42.105
   * - ``shift``, ``axi_clk``
     - +26.464
     - +26.592
     - ``axi_araddr[6]``
     - ``u_regs.axi_rdata[12]`` (A), ``axi_rdata[10]`` (B)
     - 0, 14.067 in 23 cells, 41.916
   * - ``shift``, ``fs_clk``
     - +29.305
     - +29.305
     - ``scan_in[7]``
     - ``u_fs_stage2.out_data[31]``
     - 1.409, 8.955 in 5 cells, 41.251

.. list-table:: Worst hold, fast corner (ns)
   :header-rows: 1

   * - clock (both modes)
     - slack A
     - slack B
     - from
     - to
     - launch clock, data, capture clock, hold time
   * - ``core_clk``
     - +0.126
     - +0.106
     - ``u_bank[6].u_unit.memory_address[0]``
     - ``u_bank[6].u_unit.u_memory.u_macro`` (``A_ADDR``)
     - 0.721, 0.199 in 3 cells, 0.494, +0.281
   * - ``axi_clk``
     - +0.152
     - +0.132
     - ``u_bank[6].u_unit.read_data[26]``
     - ``u_regs.threshold_committed[8]``
     - 0.752, 0.210 in 2 cells, 0.897, -0.106
   * - ``fs_clk``
     - +0.097
     - +0.077
     - ``fs_in_data[63]`` (0 ns minimum input delay)
     - ``u_fs_stage1.skid_data[63]``
     - 0.532, 0.115 in 4 cells, 0.604, -0.093

Shift mode has the same worst hold paths as ``func``, because its case analysis changes no clock
of these registers at the fast corner. Revision B's hold figures are 20 ps below A's, the rise of
its hold uncertainty, on the same paths.

What limits each, and what would be tried next:

* ``core_clk`` setup is the one-cycle arbitration loop: a lane's request register, the rotating
  priority and per-bank grant in the arbiter, the hit back to the lane and its advance-or-hold
  decision at the enable of the lane's step clock gate, about 0.7 mm out and back. Next: place
  the arbiter's grant logic nearer the lane rows, or compute each lane's hit from registered
  grant addresses one stage earlier.
* ``axi_clk`` setup is the register file's read multiplexer behind a 7.5 ns input budget. It has
  2.2 ns left; registering the read address first would free most of the path.
* ``fs_clk`` setup is ``fs_in_valid`` fanned out to the load enables of 147 bus registers across
  the bus's height, behind a 4.5 ns input budget. Next: a register stage of its own for the valid,
  or the enable tree built per byte lane.
* The shift-mode paths have over 26 ns of slack at 40 ns.
* ``core_clk`` hold ends at an SRAM address, which asks +0.281 ns of hold at the macro while its
  clock arrives 0.227 ns before the register's on purpose (the 0.8 ns lead at the slow corner,
  shorter at fast). The repair's delay cells give it its margin; a smaller lead would trade it
  against the read path.
* ``axi_clk`` hold is a scan hop from a bank's read-data register into the register file, whose
  gated clock arrives 0.145 ns later. Ordering the chains by clock gate would remove such hops.
* ``fs_clk`` hold is a frame-store input, whose minimum input delay of 0 counts from the mean
  ``fs_clk`` arrival, while the skid register's clock is 0.072 ns later. A chip that drives the
  bus from registers on the same tree has far more than this; a delay cell on each input would
  add margin at the cost of its setup.

The lowest bins of the flow's hold-slack histogram at the fast corner (``make final``,
``final_histograms_fast.rpt``, base, 17,729 timed ends) are:

.. list-table::
   :header-rows: 1

   * - slack
     - SRAM inputs
     - scan ends
     - data ends
   * - below 60 ps
     - 0
     - 0
     - 0
   * - 60 to 100 ps
     - 0
     - 0
     - 32
   * - 100 to 200 ps
     - 63
     - 3,773
     - 2,494

The flow reads these ends about 13 ps below sign-off (correlation record). The 32 data ends
under 100 ps are frame-store inputs.

Own checks
----------

The own checks (``make own-checks``) passed on both layouts in the same run, with the same
figures for both revisions, which share the tree and the chains:

.. list-table::
   :header-rows: 1

   * - check or figure
     - revision A
     - revision B
   * - scan shift, 8 chains (7 of 1,037 or 1,038 registers on ``clk``, 584 on ``fs_clk``)
     - pass, 0 mismatches
     - pass, 0 mismatches
   * - four-state reset check
     - 14 control outputs known in 1,136 samples
     - same
   * - clock-path slew, slow corner, both modes (10,646 pins, at most 0.6 ns)
     - worst 0.344 ns; SRAM clock pins 0.057 ns
     - same
   * - clock-path slew, fast corner
     - worst 0.171 ns; SRAM clock pins 0.027 ns
     - same
   * - TopMetal2 spacing (TM2.bR)
     - no TopMetal2 shape, pass
     - same
   * - utilization
     - 54.00%
     - 54.01%
   * - ``core_clk`` insertion delay, slow corner, register mean
     - 2.111 ns
     - 2.111 ns
   * - ``core_clk`` arrival spread, slow corner, SRAM clock pins included
     - 1.050 ns
     - 1.050 ns

The spread counts the SRAM clock pins, which lead by design; among the registers alone the
arrivals span 1.959 to 2.221 ns.

Antennas
--------

The stricter antenna deck of the sign-off command's closing notes (``make antenna-strict``) ran
on the final GDS of each revision: 0 markers in both (about 14 minutes each, one core)::

    ANTENNA 0 markers, 0 over 1.1 times their limit
    ANTENNA PASS

With a 500 um wire on each input pin's own metal (``ANTENNA_CHIP_WIRE=500``), as a chip's
router might draw it, the deck found no marker on revision A either, so every input's diode
guards the gates behind it from the metal at which the pin joins them.

What was not run
----------------

* The kit's extra DRC rules and density rules are outside the sign-off configuration, and a
  release of over 10,000 cells leaves the extra rules out. Both were run on run 9 (every extra rule
  passed; 13 minimum-density rules failed, since the block carries no fill) and not again on run
  12. ``make layer-density`` measured run 12's coverage instead, within 0.13 points of run 9's on
  every layer (integration notes, Fill).
* No metal or active fill is inserted, so the density rules stay open for the chip's fill.
* Flat timing of the block inside a chip was not run, since there is no chip netlist here. The
  integration notes give each revision's hold margin for it.
