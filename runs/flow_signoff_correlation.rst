Correlation between the flow and sign-off
=========================================

The flow repairs hold to a margin of 0.1 ns (``HOLD_SLACK_MARGIN``), yet sign-off read +0.033 ns
at the fast corner on run 9, on a scan hop from ``u_peaks.winner_score[205]`` to
``u_lane[4].u_unit.result_candidate[11]``. The flow's final reports (one corner a session, the same
constraint file with sign-off's case analysis set) were compared with sign-off's slack items corner
by corner, and run 9's routed database was then timed with each ingredient swapped in turn.

Run 9
-----

.. list-table:: Worst slack of ``func`` on run 9 (ns)
   :header-rows: 1

   * - corner, check
     - flow's final report
     - sign-off
     - difference
   * - slow, setup
     - +0.707
     - +0.544
     - +163 ps
   * - slow, hold
     - +0.258
     - +0.253
     - +5 ps
   * - typ, setup
     - +1.848
     - +1.826
     - +22 ps
   * - typ, hold
     - +0.146
     - +0.148
     - -2 ps
   * - fast, setup
     - +2.413
     - +2.413
     - 0 ps
   * - fast, hold
     - +0.077
     - +0.033
     - +44 ps

The flow read both binding figures, setup at the slow corner and hold at the fast corner, better
than sign-off. Four causes were found.

* **Via resistance.** The platform's RC script sets every via with ``set_layer_rc -via`` to
  0.002 kilohm, 2 ohms, where the kit's technology LEF gives 20 ohms on Via1 to Via4, 4 on
  TopVia1 and 2.2 on TopVia2. The flow's extraction reads the resistance from the database, so run
  9's SPEF summed to 2.4 megohm of wire and via resistance against sign-off's 9.8. Timed with
  the LEF's via resistance and nothing else changed, run 9's fast hold fell from +0.077 to
  +0.026 ns. The clock branches have far more vias than the short data path of a scan hop, so
  the capture clock of the hop arrives later and hold is lost. Global routing's estimate had the
  same fault: on run 9's global routes the fast hold read +0.080 ns with the platform's vias and
  +0.055 ns with the LEF's, which is where the flow last repaired hold.
* **One extraction for every corner.** Sign-off extracts the slow corner at 1.12 times and the
  fast corner at 0.88 times nominal capacitance, at nominal resistance. The flow read one nominal
  SPEF at every corner, which is worth about 230 ps of setup at the slow corner on run 9.
* **The extractor.** On the same database and rules, the router's extraction gives 565.2 pF of
  wire capacitance and OpenRCX in OpenROAD, which sign-off runs, 554.5 pF, 2% less. Resistance
  agrees within 0.4%. With sign-off's own SPEF, the flow's timer reads run 9's slow setup at
  +0.544 ns, equal to sign-off.
* **Port budgets.** Port budgets count from the mean clock arrival, through a reference register
  that the sign-off command's SDC procedures pick at each corner. Under the router's timer those
  procedures build the mean from public commands, and they picked a register 79 ps later at the
  typical corner of the first layout with these fixes than OpenSTA's did, which moves every port
  path of ``core_clk`` by that much. The timer otherwise agrees: with sign-off's SPEF, hold of the
  internal scan hop at the fast corner read 11 ps apart on run 9.

The corners use the same Liberty in both: the cells' fast corner is at -40 C and the SRAM's
fast view at -55 C, in the flow and in sign-off alike, so that pairing moves no figure between
them. The constraints are the same file; the flow leaves ``test_mode`` and ``scan_en`` free so
that repair sees the shift paths, and the reports above set sign-off's case analysis. Neither
moved the worst paths.

Fix
---

The first two causes are the flow's, and the flow of run 12 removes them:

* ``flow/via_rc.tcl`` reads each cut layer's resistance from the technology LEF and sets it
  again after the platform's RC script, in the repair after the tree, before global routing,
  after detailed routing, in the final reports and in the ECO.
* After detailed routing, ``flow/route_repair.tcl`` extracts once, writes the slow and fast copies
  with the SPEF's capacitance unit at 1.12 and 0.88 pF, reads each into its corner, and repairs
  slew and then hold to the flow's 0.1 ns margin before routing the changed nets again.
* ``flow/extract_corners.tcl`` writes ``6_final_slow.spef``, ``6_final_typ.spef`` and
  ``6_final_fast.spef`` for the final reports, the ECO and the views.

The other two are the tools'. The router's extraction reads a little more capacitance than
sign-off's, which makes the flow's setup figures pessimistic, and the port budgets under the
router's timer depend on how those procedures find the mean there. Both are left as they are and
listed here.

Run 12
------

Run 12 is the first layout whose flow has both fixes. Hold repair after routing found 97 ends
under the margin and added 747 hold buffers, so the flow's final hold at the fast corner reads
+0.084 ns and sign-off's +0.097 ns, on an input of the frame-store bus.

.. list-table:: Worst slack of ``func`` on run 12 (ns)
   :header-rows: 1

   * - corner, check
     - flow's final report
     - sign-off
     - difference
     - cause of a difference over 10 ps
   * - slow, setup
     - +0.750
     - +0.808
     - -57 ps
     - the router's extraction, 2% more capacitance
   * - slow, hold
     - +0.277
     - +0.277
     - -1 ps
     -
   * - typ, setup
     - +1.853
     - +1.919
     - -66 ps
     - port budget of ``res_ready``, reference register
   * - typ, hold
     - +0.157
     - +0.166
     - -9 ps
     -
   * - fast, setup
     - +2.396
     - +2.430
     - -35 ps
     - port budget of ``res_ready``, reference register
   * - fast, hold
     - +0.084
     - +0.097
     - -13 ps
     - port budget of ``fs_in_data``, reference register

Every remaining difference leaves the flow's figure below sign-off's, so the flow's 0.1 ns hold
margin now holds at sign-off. Hold ends at +0.097 ns on a frame-store input, and the worst
``core_clk`` end is an SRAM address at +0.126 ns. No scan hop is under +0.100 ns in the flow's hold histogram at the fast
corner, where run 9, timed on sign-off's parasitics, had 102 scan ends under it (the
worst at +0.033 ns). The flow's figures come from ``make final``, and
sign-off's from ``signoff run signoff/bartin_lde.toml --only slack,electrical`` on the same
database.
