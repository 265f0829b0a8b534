Scan ports
==========

Run 2, the first at 12 lanes, met timing but failed the sign-off's port buffer check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

The flow buffers the ports before global placement, when the scan ports are still unconnected,
and the chains are stitched afterwards, so each scan input drove its first scan flop directly.
Other scan ports had a buffer only where repair had happened to put one. In run 1 all sixteen
passed by that chance, and in the 14-lane run without the SRAM clock lead two inputs failed.
``flow/scan_stitch.tcl`` now puts a buffer on every scan port as it stitches the chains.

Run 3 named the new buffers and nets after their ports (``scan_in[3]_buffer``). The sign-off's
extraction and the netlist escape such names differently, so 28 nets lost their parasitics::

    fail slow_1p08V_125C: 28 of 51932 loaded nets have no or partial parasitics (unrouted or open?)

The testbench, which had just been added, also failed in the power check, because the stitched
chains drive ``scan_out`` from their last register while the interface says that ``scan_out``
is 0 in functional operation::

    ERROR 49000 cycle 7: scan_out 18 in functional mode

Run 4 names the new objects without brackets (``scan_in_3_buffer``), and passes the end of each
chain through an AND gate with the buffered ``test_mode`` before the output buffer. The check of
chains in ``scripts/check_floorplan.py`` follows that gate as it follows buffers.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - run 2
     - run 3
     - run 4
   * - port buffers
     - fail (scan_in[3])
     - pass
     - pass
   * - parasitics
     - pass
     - fail (28 nets)
     - pass
   * - power (workload)
     - not run (no testbench yet)
     - fail (scan_out)
     - pass
   * - chains found by the CI check
     - 8 of 8
     - 8 of 8
     - 8 of 8

No chain ends on a synchronizer's first stage, since the synchronizer stages stay plain flops
and join no chain. The shift-mode behaviour of the chains was not simulated here.
