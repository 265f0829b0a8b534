Revision B ECO on run 8
=======================

The B stepping asks for 60 ps of hold uncertainty on every clock and a 0.9 ns limit on signal
transitions. The routed layout of run 8 was first timed, unchanged, against the revision's
constraints (``constraints/func_b.sdc`` and ``shift_b.sdc``, sign-off's slack and electrical checks
only, 1 minute)::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 21 pins over; worst u_fs_stage1.out_data[107]$_DFFE_PN0P_/D
               0.9779 ns (at most 0.9), _55995_/Y 0.9777 ns (at most 0.9)
    PASS  slack        39 of 39 items passed
    figures: setup_slack_ns=0.67113 hold_slack_ns=0.054107

Hold already met the new uncertainty. The worst end is still the scan hop into
``u_lane[5].u_unit.tag[5]`` at the fast corner, 20 ps under run 8's 74 ps. Every slew miss lies in
the frame-store stages, on the next-state gates of the output registers. These are single-drive
``sg13g2_o21ai_1`` cells that stand 210 to 290 um from their registers, for example ``_55995_`` at
(262, 1319) driving ``u_fs_stage1.out_data[107]`` at (105, 1387) over 251 um of wire. The base
flow held them at 0.88 ns on its own extraction. Sign-off reads the slow corner about 12% longer,
because it scales the extracted capacitance by 1.12.

The ECO (``eco/eco.tcl``, ``make eco``) reads the base database with the revision's constraints
and locks every base cell in place. It then repairs slew 20% under the limit and hold to the new
uncertainty, so it can only add cells. The new cells are legalized, their nets are routed again
incrementally, and the design is filled. The repair buffered 53 nets. Hold repair found no end
under the uncertainty, but padded 137 ends that met it narrowly with 60 hold cells, as the repair
does by default (``tools/README.rst``). The router added one diode and closed
with no violation. The ECO step takes one minute, and the whole of ``make eco`` with the final
report, GDS and per-corner reports two.

A first pass repaired hold 20 ps past the uncertainty and added 89 hold cells, and sign-off read
58 ps. The flow and sign-off disagree most on the ends nearest the limit. The flow times the scan
hop into ``tag[5]`` 25 ps better than sign-off, and the frame-store inputs that it padded about
60 ps worse. The padding bought 4 ps at sign-off, so the margin is now 0, and sign-off reads
54 ps, as on the unchanged base.

Sign-off of the ECO (``--only timing,layout,logic``, 8 minutes on 8 jobs) passed all 21 checks::

    PASS  electrical   19 of 19 items passed
          slew/func/slow_1p08V_125C 0 pins over; worst u_fs_stage1.out_data[9]$_DFFE_PN0P_/D 0.8757 ns
    PASS  slack        39 of 39 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    figures: setup_slack_ns=0.71739 hold_slack_ns=0.054107 cell_area_um2=8.7634e+05

.. list-table::
   :header-rows: 1

   * - figure
     - run 8, revision B constraints
     - ECO
   * - setup WNS, slow
     - +0.671 ns
     - +0.717 ns
   * - hold WNS, fast (60 ps uncertainty)
     - +0.054 ns
     - +0.054 ns
   * - worst signal slew, slow
     - 0.978 ns, 21 pins over 0.9 ns
     - 0.876 ns, none over
   * - instances added, resized, moved
     - none
     - 114, 0, 0 (0.22% of 51,644)
   * - hold cells
     - 468, 0.50% of cell area
     - 528, 0.55% of cell area
   * - cell area
     - 875,448 um2
     - 876,341 um2

Sign-off's frozen check found no change to the placement of any base cell, the pins, the outline,
the clock tree, or the TopMetal1 straps and their vias. It counts 113 cells added, the diode
aside. ``scripts/eco_budget.py`` holds the change to 4% of the base's instances and the hold cells
to under 8% of the cell area. ``scripts/revision_b_constraints.py`` checks that the revision's
constraints differ from the base's only in those two figures. Both were seen to fail on altered
inputs (3,000 cells moved, 12,000 cells renamed as hold cells, a loosened uncertainty, a changed
output budget).

The decks then passed on the ECO's GDS (``--only drc,lvs``, 7 minutes)::

    PASS  lvs          10 of 10 items passed, 416 s
    PASS  drc          3 of 3 items passed, 428 s

``make eco-views`` ran the ECO again, with the same DEF to the byte, and wrote the GDS, LEF,
netlist, SPEF, SDC and a Liberty model for each corner in 72 seconds.

The flow's own single-corner report reads the fast corner's worst hold as -0.00 ns (TNS -0.01 ns)
on the frame-store inputs, which sign-off times at +0.054 ns or better. Not run: the kit's extra
DRC rules and its density rules (left out as for the base), the function group (bench, gate-level
simulation, coverage, mutants) and the goals, which hold the 4% as a formula of the frozen
figures. The revision is therefore not yet signed off by a whole run.
