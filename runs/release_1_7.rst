Release 1.7
===========

Release 1.7 makes ``IMAGE_COUNT`` read the next header's number while a header waits, in every
level, and lays every level out again from the patched sources (runs 26 to 32, runs records,
Image count). The testbench's workload run now streams the frame-store bus at full rate with
random data, so every power and static-drop figure is measured again with the bus's stages and
wires switching. The interface and integration notes also state several rules exactly that were
left to the reader, with no change of the design.

``make signoff`` ran from a clean checkout of commit 968567c with an empty home folder and the
machine's tool paths (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``), with ``runs/signoff.csv`` as
commit 65f55df records it, copied in before the sign-off step of each level whose rows it
changed. It took 268 minutes (eight sign-off jobs at 14 threads, layouts at 8), ran
every step, and ended with::

    SIGNOFF RUN FAIL: signoff-c signoff-d signoff-e signoff-compact

Revision C's ECO failed the slew check in that run, and so did D, which is made on C's database
(below). C's ECO was mended in commit f039003, and a second clean checkout, of commit 65f55df, ran
the steps of ``make signoff`` that C and D take: the layouts of A, B, C and D with their views,
sign-off with ``--release`` on C and D, their own checks and D's strict antenna deck. It took
86 minutes and ended with::

    SIGNOFF RUN PASS

CI (``make ci``) passed from clean clones with an empty home folder: of commit cd489bf in 3,912 s
beside the release runs, and of commit 5acdfaa in 1,033 s. The commits after 5acdfaa change only
documents.

Verdicts
--------

A, B, the grade and F passed at the release bars in the first run, where nothing may be open, and
C and D in the second. E failed on its mutants alone, as in releases 1.4 to 1.6, and the compact
derivative on ``parasitics`` alone::

    SIGNOFF PASS bartin_lde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS bartin_lde_c: 31 passed; not applicable: lock, rebuilt, levels        (second run)
    SIGNOFF PASS bartin_lde_d: 31 passed; not applicable: lock, rebuilt, levels        (second run)
    SIGNOFF PASS bartin_lde_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL bartin_lde_e (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF FAIL bartin_lde_compact (not signed off): 29 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS bartin_lde_f: 30 passed; not applicable: lock, frozen, rebuilt, levels

In the first run C and D failed ``electrical`` alone, on the scan-enable net of C's ECO (runs
records, Image count)::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_peaks.peak_overflow[0]$_DFFE_PN0P_/SCE 1.025 ns (at most 0.9)

E's mutants stand at 25 of 30, against the bar of 26, with survivors 5, 10, 15, 20 and 26, the
mutants of release 1.6 with 19 drawn as 20 (testbench note, Revision E)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The compact derivative's extraction, which the command makes from the DEF read into a new
database, splits one spare tie net::

    fail slow_1p08V_125C: 1 of 58527 loaded nets have no or partial parasitics (unrouted or open?): spare_registers_low_0

In that extraction the tie's pin and its first wires form one RC tree and the net's other eight
pins another, split where the net's short Metal3 jog at x = 137.76 um ends on another of its Metal3
wires. LVS and the routing check pass, and the flow's extraction from the router's own database
gives the net one tree::

    1 *109390:L_LO *51916:1 42.7652
    2 *51916:1 *51916:2 23.2883
    3 *51916:2 *51916:3 21.4337
    ...
    13 *51916:11 *109389:CLK 42.9155

Rerouting the net alone gave the same wires. The item stands in ``signoff/pending`` as a fault of
the command, and ``make checks-compact`` now holds every loaded net of the flow's extraction to a
whole RC network at each corner, which passes on run 31 and fails on the command's SPEF of the
same layout::

    ANNOTATION PASS: every loaded net has a whole network
    ANNOTATION FAIL: 0 loaded nets without parasitics, 1 with a partial network

Every other step of both runs passed: the pin comparisons of the grade and E with A (551 pins,
608 shapes each), the pin table checks of the compact derivative and F with their probes, the
power by group and unit, the own checks of every level and the strict antenna decks. Every
level passed ``record``, within 2% of the figures recorded from the project's build, and C and D
passed ``faults`` (8 of 8 each), E (12 of 12), the compact derivative (16 of 16) and F (25 of 25).

The clean checkouts have no locked limits beside them, so ``lock`` had nothing to compare there.
The project's own build compares them in every run.

Figures against release 1.6
---------------------------

.. list-table:: Sign-off figures, release 1.6 (runs 12 to 25) and release 1.7 (runs 26 to 32)
   :header-rows: 1

   * - level
     - setup, slow
     - hold, fast and slow
     - worst signal slew
     - static drop, VDD and VSS
     - cells (synthesis)
     - workload power
   * - A
     - +0.808 / +0.659 ns
     - +0.097, +0.277 / +0.100, +0.286 ns
     - 0.903 / 0.878 ns
     - 0.10%, 0.10% / 0.31%, 0.20%
     - 39,023 / 39,123
     - 59.79 / 67.19 mW
   * - B
     - +0.808 / +0.668 ns
     - +0.077, +0.257 / +0.080, +0.265 ns
     - 0.843 / 0.726 ns
     - 0.10%, 0.10% / 0.31%, 0.20%
     - A's
     - 59.8 / 67.20 mW
   * - C
     - +0.802 / +0.652 ns
     - +0.077, +0.257 / +0.080, +0.266 ns
     - 0.836 / 0.726 ns
     - 0.10%, 0.10% / 0.31%, 0.20%
     - 39,213 / 39,087
     - 59.8 / 67.21 mW
   * - D
     - +0.802 / +0.652 ns
     - +0.077, +0.257 / +0.080, +0.266 ns
     - 0.836 / 0.726 ns
     - 0.10%, 0.10% / 0.31%, 0.20%
     - 39,125 / 39,077
     - 59.82 / 67.21 mW
   * - grade (6.666 ns)
     - +0.383 / +0.277 ns
     - +0.112, +0.366 / +0.094, +0.305 ns
     - 0.676 / 0.685 ns
     - 0.127%, 0.143% / 0.25%, 0.16%
     - 39,070 / 39,146
     - 71.51 / 78.14 mW
   * - E
     - +0.762 / +0.526 ns
     - +0.109, +0.347 / +0.106, +0.340 ns
     - 0.681 / 0.660 ns
     - 0.089%, 0.092% / 0.25%, 0.15%
     - 36,548 / 36,483
     - 37.56 / 45.27 mW
   * - compact derivative
     - +0.494 / +0.697 ns
     - +0.112, +0.319 / +0.099, +0.304 ns
     - 0.707 / 0.663 ns
     - 0.100%, 0.099% / 0.21%, 0.23%
     - 39,125 / 39,077
     - 60.60 / 69.50 mW
   * - F
     - +0.534 / +0.666 ns
     - +0.085, +0.310 / +0.104, +0.345 ns
     - 0.696 / 0.686 ns
     - 0.102%, 0.110% / 0.21%, 0.20%
     - 33,845 / 33,855
     - 57.69 / 65.84 mW

Synthesis gives A 100 more cells for a patch that takes two registers away. The netlist is
mapped again as a whole, so a small change of the source moves its cells about, and every level's
counts move by up to 0.3%. The setup slack of A, B, C, D, the grade and E fell by 0.11 to 0.24 ns,
and that of the compact derivative and F rose by 0.20 and 0.13 ns. The worst path is the
arbitration loop (the arbiter or a lane's request into a lane's step gate) in A, the grade, E, the
compact derivative and F, and a bank's read data into a lane in B, C and D. Every layout keeps at
least 0.277 ns.

Power with the frame-store bus
------------------------------

Every power figure above, release 1.7's, comes from sign-off's ``power`` check on the workload run,
which now streams 284,066 beats across the bus. To separate the bus from the new layouts, A's
run 26 was also measured with release 1.6's testbench, whose workload left the bus idle, from a
copy of A's configuration with that testbench (``--only power``)::

    figures: power_mw=59.652        (bus idle, run 26)
    figures: power_mw=67.185        (bus at full rate, run 26)

.. list-table:: A's power by group and unit, run 26 (``scripts/power_groups.py``, mW)
   :header-rows: 1

   * - part
     - bus idle
     - bus at full rate
   * - sequential cells
     - 27.96
     - 32.42
   * - macros
     - 12.91
     - 12.91
   * - clock tree and gates
     - 10.84
     - 12.31
   * - combinational cells
     - 7.94
     - 9.54
   * - the two frame-store stages (``u_fs_stage1``, ``u_fs_stage2``)
     - 0.32
     - 4.79
   * - total
     - 59.65
     - 67.19

The bus takes 7.53 mW of A's power: 4.47 mW in the stages' registers and gates, 1.60 mW in the
bus repeaters at the top level and 1.46 mW in the ``fs_clk`` branches of the clock tree, which
the stages' clock gates now open. The levels differ from release 1.6 by 6.6 mW (the grade) to
8.9 mW (the compact derivative), their new layouts included. Revision E's 45.27 mW meets its goal of at most 50.0 mW, as sign-off's ``goals``
check finds, with 4.73 mW to spare against release 1.6's 12.44 mW.

The static drop rose with it, and on every level its worst point is now among the bus repeaters in
the north middle gap, where the 145 bus bits cross between the macros (A: 3.69 mV at
``fs_bus_repeater_24``, at 992.66, 1206.31 um). The worst rail is 0.31% against the
specification's 2%, so 1.69% is left to the chip's grid.

Power by unit (``make power-groups`` in the first run, D's column from the second run's D, mW):

.. list-table::
   :header-rows: 1

   * - unit
     - A
     - grade
     - D
     - E
     - compact derivative
     - F
   * - gather lanes
     - 17.86
     - 20.10
     - 17.85
     - 13.43
     - 17.71
     - 17.20
   * - banks, with the macros
     - 14.66
     - 16.52
     - 14.66
     - 9.03
     - 14.67
     - 14.11
   * - clock tree
     - 12.08
     - 16.17
     - 12.08
     - 9.25
     - 13.94
     - 13.84
   * - buffers, repair and hold cells, bus repeaters and ties at the top level
     - 9.54
     - 11.46
     - 9.61
     - 7.32
     - 10.81
     - 8.33
   * - peak finder
     - 4.00
     - 4.53
     - 4.01
     - 0.35
     - 4.02
     - 4.01
   * - frame-store stage 1
     - 2.74
     - 2.49
     - 2.69
     - 2.46
     - 2.07
     - 2.10
   * - frame-store stage 2
     - 2.05
     - 2.05
     - 2.05
     - 2.04
     - 2.04
     - 2.07
   * - image writer
     - 1.39
     - 1.59
     - 1.39
     - 0.33
     - 1.37
     - 1.33
   * - register file
     - 1.24
     - 1.41
     - 1.24
     - 0.06
     - 1.24
     - 1.25
   * - result sender
     - 0.85
     - 0.96
     - 0.85
     - 0.23
     - 0.85
     - 0.85
   * - sweep sequencer
     - 0.65
     - 0.74
     - 0.65
     - 0.66
     - 0.66
     - 0.65
   * - the rest
     - 0.12
     - 0.12
     - 0.12
     - 0.11
     - 0.11
     - 0.11

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain, routed netlist
     - 8 chains, 0 mismatches, on every level (F with the 512x64 model)
   * - reset X, RTL and netlist
     - 14 control outputs known in 1,136 samples, every level
   * - clock-path slew, every corner and mode (limit 0.6 ns), slow corner's worst and the SRAM
       clock pins
     - A and B 0.426 and 0.108 ns, C and D 0.425 and 0.108 ns, the grade 0.343 and 0.106 ns, E 0.219
       and 0.051 ns, the compact derivative 0.323 and 0.095 ns, F 0.223 and 0.149 ns
   * - TopMetal2
     - no shape and no TM2.bR violation, every level
   * - hold cells and the timing ECO's changes, compact derivative and F
     - 2,271 cells, 1.89%, and 1,729 cells, 1.71% (under 8%); no instance changed
   * - whole RC network of every loaded net in the flow's extraction, compact derivative (the
       stand-in for ``parasitics``)
     - every corner passes (128 spare-cell outputs without a load and without parasitics), and the
       check fails on the command's extraction of ``spare_registers_low_0``
   * - strict antenna deck
     - 0 markers on D (second run), the grade, E, the compact derivative and F

C's and D's rows come from the second run, the others from the first.

Extra DRC rules
---------------

The kit's extra rules, which a release leaves out above 10,000 cells, ran on A's GDS of run 26
and on F's of run 32, from copies of their configurations with ``extra_rules`` set (``--only
drc``), beside the release run, and found no marker::

    A: Number of DRC errors for maximum rule set: 0
    A: KLayout DRC run for maximum ruleSet completed in 6620.79 seconds
    F: Number of DRC errors for maximum rule set: 0
    F: KLayout DRC run for maximum ruleSet completed in 3292.88 seconds

Not run
-------

* The flow-versus-sign-off hold correlation, from which the timing ECOs take their 0.02 ns margin,
  was not measured again on the new layouts. Its bounds come from runs 16, 19, 23 and 25.
* The kit's extra DRC rules ran only on A's and F's GDS. The other levels' GDS are new and were
  not checked with them.
* The global route's gcell edges short of real tracks were not counted on the new layouts. The
  detailed router left no violation on any of them.
* Density rules: the block carries no fill, and sign-off leaves density out.
