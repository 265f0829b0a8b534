Image count
===========

``IMAGE_COUNT`` read the number of the header on offer instead of the next header's. The sender
advanced ``image_count`` when a header was accepted, while the header took its number from
``image_count`` when it was built, so between the build and the acceptance the register was one
behind the interface note's rule (Register file, ``IMAGE_COUNT``). A flag, ``count_cleared``, kept
a ``CLEAR_IMAGE_COUNT`` during that wait from being undone by the late increment. Revision E's
gated count had the same enable, and every level carried it. The header numbers themselves were
right.

The fix
-------

``image_count`` now advances on ``sweep_done``, in the cycle that builds the header, with the clear
taking priority, so a clear in that cycle leaves the built header its number and gives the next
one 0. The flag and the register that marked a header as offered (``header_offered``) have no
reader left and are gone. The frozen RTL stays as it is, and the change is a patch applied last to
each level's sources:

* ``eco/image_count_a.patch`` on the frozen sources in ``build/revision_a`` (A, B and the grade),
* ``eco/image_count_c.patch`` on revision C's sources, and so on D's, the compact derivative's and
  F's,
* ``eco/image_count_e.patch`` on revision E's, whose count gate now opens on the clear or
  ``sweep_done``.

A revision's own patch is applied to the sources before it with the image count's patch taken
back, so that it meets the text it was made on, and every patch applies at fuzz 0. Seven planted
faults in the sender follow the new text, and E's count fault (``fault_e_count_no_clear``) now
opens the gate on the header build alone.

The test
--------

The testbench is frozen, so its new check travels in the same patches. After its short frames the
frames run holds ``res_ready`` low behind two frames of one beat, reads ``IMAGE_COUNT`` while each
header waits and after it is taken, writes ``CLEAR_IMAGE_COUNT`` while the second waits, and checks
that this header keeps its number and the next one carries 0. On the unpatched RTL of A it fails
at the first wait, in the project's simulator and in Verilator::

    ERROR 14096000 cycle 1875: read 10: got 00000005 resp 00, expected 00000006 (mask ffffffff) resp 00
    ERROR 14352000 cycle 1909: read 10: got 00000006 resp 00, expected 00000007 (mask ffffffff) resp 00
    BENCH FAIL

It fails in the same two reads on the unpatched sources of C, D, E and F, and passes on every
patched level. The frames run takes 1,875,762 cycles against 1,875,496.

Layouts
-------

Every level was laid out again from its patched sources (runs 26 to 32), by the same targets as
before. A's layout is run 26, and B (26b), C (27) and D (28) are its ECOs as before. The grade is
run 29, E run 30, the compact derivative run 31 and F run 32.

The first layout of A sized its outline again from the new netlist, whose 39,123 cells are 100
more than release 1.6's, and gave a die of 2121.12 x 1534.68 um, one site wider than the released
2120.64 um. The record run showed it (``die_area_um2`` 3.25524e+06 against 3.2545e+06). The outline
is fixed at RTL freeze, and the grade's and E's pins are compared with A's, so ``flow/config.mk``
now gives A's released die and core, and ``flow/outline.tcl``, which sized them, is no longer run.
It last ran at commit 4909266. A was laid out again in the released die.

The first ECO of C failed sign-off's slew check on 9 pins of one scan-enable net::

    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_peaks.peak_overflow[0]$_DFFE_PN0P_/SCE 1.025 ns (at most 0.9)

The ECO gives a new register the nearest net of the ``scan_en`` tree that has room under the
fanout limit. Every net near ``peak_overflow[0]`` at (616.8, 393.1) was full, so it took a net
whose loads stand 200 um away under bank 4, driven by a ``sg13g2_buf_1``. The timer still held
the base's extraction of that net (105 um), so the repair saw no violation, and the router gave
it 1,010 um. The ECO now takes the nearest net even when it is full, and the repair splits it
(140 cells added against 139, 0.25% of B's). The slew check then passed, and D's metal-only ECO
was made again on the new C.

.. list-table:: ECO changes
   :header-rows: 1

   * - level
     - release 1.6
     - release 1.7
   * - B on A
     - 38 cells added
     - 66 cells added (0.12%)
   * - C on B
     - 137 cells added
     - 140 cells added (0.25%), 112 spare cells among them
   * - D on C
     - 2 spare cells wired, 6 nets routed again
     - 2 spare cells wired, 7 nets with new wires (the six that the fix joins, and a neighbour
       whose Metal2 jog the router moved to Metal3), no base layer changed
   * - timing ECO of the grade, E, the compact derivative, F
     - 4, 2, 0 and 4 cells
     - 1, 0, 0 and 0 cells

The sign-off figures of each level, before and after, are in the release record (Release 1.7).
