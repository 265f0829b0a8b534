Bartin-LDE interface
====================

Bartin-LDE takes one 128 x 128 image of 8-bit marking response at a time, scores every straight
candidate path through it, refines the best two candidates of each image half with a family of
parabolas, and sends a header beat and up to four lane boundaries for every image. This note gives
everything that is seen at the ports and registers, so that a bench can be written from it. The
frame-store bus passes through the block on its own clock and has no logical connection to the
engine. The note describes release 1.6. Revisions A and B (release 1.0) behave alike, since B
differs from A only in its layout. Revision C adds two flags to the header beat and is otherwise
the same. Revision D is C with the ``STEPPING`` field of ``ID`` (Register file). Revision E
(release 1.4) is D laid out anew with clock gates for lower power: its ports, registers and
behaviour are D's in every cycle, and only ``ID`` differs. The 150 MHz speed grade (release 1.3,
signed off in 1.3.1) is A's RTL laid out for a 6.666 ns ``clk``: its ports, registers, ``ID`` and
behaviour are A's in every cycle, and only the clock periods differ. The compact derivative
(release 1.5) is D laid out anew in a smaller outline: its ports, registers, ``ID`` and behaviour
are D's in every cycle, and only its pin positions differ (integration notes). Revision F
(release 1.6) is D's function on four larger SRAM macros in place of eight: its ports, registers
and reports are D's, ``ID`` reads its own stepping, and ``CYCLES`` can read more than D's under
wide refinement settings (Register file).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock, 133 MHz (7.518 ns), 150 MHz (6.666 ns) in the speed grade, SDC clock
       ``core_clk``
   * - ``axi_phase``
     - in
     - high in every core cycle that ends on an AXI clock edge, driven by the chip's clock
       controller from the divider that clocks the AXI master; timed on ``core_clk``
   * - ``rst_n``
     - in
     - asynchronous active-low reset of the core and AXI logic
   * - ``fs_clk``
     - in
     - frame-store clock, 100 MHz (10.0 ns), asynchronous to ``clk``
   * - ``fs_rst_n``
     - in
     - asynchronous active-low reset of the frame-store stages
   * - ``test_mode``, ``scan_en``
     - in
     - held at 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains; ``scan_out`` is 0 in functional operation

The AXI clock ``axi_clk`` is ``clk`` gated by ``axi_phase`` inside the block, so its rising edges
are the rising edges of ``clk`` at the end of each cycle in which ``axi_phase`` was high. In normal
operation ``axi_phase`` alternates 1, 0, 1, 0 and ``axi_clk`` runs at 66.5 MHz (75 MHz in the speed
grade), in phase with the master. ``axi_phase`` may also stay low for any number of ``clk`` cycles,
which stops the AXI clock. The engine runs on, and every AXI transfer and command completes once the
clock runs again. Every AXI input is sampled, and every AXI output changes, only on ``axi_clk``
edges. The master is clocked on the same edges.

Both resets are asserted asynchronously and released through a two-stage synchronizer of their own
clock. While ``rst_n`` is low, and at the first three ``clk`` edges after it rises (the first only,
with ``test_mode`` high), ``img_ready``, ``res_valid``, ``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready`` and ``axi_rvalid`` are 0. While ``fs_rst_n`` is low, and at the
first three ``fs_clk`` edges after it rises (the first only, with ``test_mode`` high),
``fs_in_ready`` and ``fs_out_valid`` are 0. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what keeps running
   * - ``rst_n``
     - 4 ``clk`` cycles, with ``clk`` running
     - the image, the sweep, the results in flight, the register file (reset values below),
       the image counter and status
     - the frame-store stages
   * - ``fs_rst_n``
     - 2 ``fs_clk`` cycles, with ``fs_clk`` running
     - both frame-store stages; beats held in them are lost
     - the engine and the register file

Either clock (``clk`` or ``fs_clk``) may stop while the other runs, with the stopped domain's reset
held low. Its reset is released only after the minimum low time with its clock running again.

With ``test_mode`` high, each reset bypasses its synchronizer, so its logic leaves reset in the
cycle in which the reset input rises, two cycles earlier than in functional operation (the scan
tester controls the reset directly). The clock gates stay under their functional enables while
``scan_en`` is low.

The minimum for ``rst_n`` covers two ``axi_clk`` edges in either phase of ``axi_phase``, so that the
AXI side of the register file and its command and status handshakes with the core are cleared in
the same reset, and the release through two synchronizer stages lands on a known ``clk`` edge
whatever the state before. The frame-store stages hold no handshake with another clock, so two
``fs_clk`` edges are enough. A shorter pulse is outside the specification. The chip's AXI master
must be reset together with ``rst_n`` (a transfer that is open when ``rst_n`` falls is lost), and
the frame-store bus owner must drop its transfer when ``fs_rst_n`` falls. Each reset clears the
port handshakes asynchronously, so the warp block and the lane tracker must be reset together with
``rst_n``, and the bus owner and the memory controller on the east side together with
``fs_rst_n``.

Image input
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``img_data[63:0]``
     - in
     - eight pixels, pixel ``x0 + b`` in bits ``8b+7:8b``
   * - ``img_valid``, ``img_ready``
     - in, out
     - a beat is accepted on a ``clk`` edge where both are high
   * - ``img_last``
     - in
     - marks the last beat of an image

An image is 2048 beats in raster order. Beat ``w`` (counted from 0 in the image) holds row
``r = w / 16`` and pixels ``x = 8 (w mod 16)`` to ``8 (w mod 16) + 7``. Only beat 2047 carries
``img_last`` in a correct image. ``img_data`` and ``img_last`` are read only in cycles where a beat
is accepted, and ``img_valid`` may fall at any time.

``img_ready`` is high in every cycle of a load, the dropped beats of a long frame included. It is
low from the cycle after the last beat of an image is accepted. While the engine is idle it follows
``ENABLE`` one ``clk`` cycle later, and after an image it can first rise in the cycle after its last
result beat is accepted. Beats offered during a sweep or while results are waiting therefore stay
with the sender. Clearing ``ENABLE`` while an image loads does not stop that image.

Frame errors
~~~~~~~~~~~~

* Short frame: ``img_last`` on beat ``n`` with ``n < 2047``. The image ends with that beat. The
  engine sends only the header beat, with the short-frame flag set and a boundary count of 0,
  within 40 ``clk`` cycles of the beat with ``img_last``, and runs no sweep. The image memory then
  holds a mix of two images, which no later result depends on, because every image is written
  whole before its sweep.
* Long frame: beat 2047 arrives without ``img_last``. The first 2048 beats form the image. Further
  beats are accepted and dropped up to and including the next beat with ``img_last``, and only
  then does the sweep start. The header carries the long-frame flag, and the boundaries are those
  of the first 2048 beats.

Both set ``FRAME_ERROR`` in ``STATUS`` on the ``clk`` edge that accepts the beat that shows the
error, the short frame's ``img_last`` beat or the long frame's beat 2047. Either way the next image
starts with the beat after the one that carried ``img_last``, so a frame with an extra beat, or with
a lost beat other than its last, costs only its own results. A frame that loses its ``img_last``
beat is completed by the next frame's first beat, and the next frame's results are lost with it.

Result output
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``res_data[63:0]``
     - out
     - header or boundary beat
   * - ``res_valid``, ``res_ready``
     - out, in
     - a beat is accepted on a ``clk`` edge where both are high
   * - ``res_last``
     - out
     - high on the last beat of an image's results

Once ``res_valid`` is high, it stays high and ``res_data`` and ``res_last`` stay unchanged until the
beat is accepted. Every image sends one header beat, then its boundaries, with ``res_last`` on the
last beat of the two. An image without boundaries (a blank image at a ``THRESHOLD`` above 0, a
threshold above every score, or a short frame) therefore sends exactly one beat, the header, with
``res_last`` high.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - image number: 0 for the first image after reset or after ``CLEAR_IMAGE_COUNT``, then
       incremented by one for each image (wraps at 65536)
   * - 18:16
     - number of boundary beats that follow, 0 to 4
   * - 19
     - 0
   * - 20
     - short frame
   * - 21
     - long frame
   * - 22
     - revision C: the left half (``kp`` 0 to 255) had more than 16 local peaks in this image's
       coarse sweep. Revisions A and B: 0.
   * - 23
     - revision C: the same for the right half (``kp`` 256 to 511). Revisions A and B: 0.
   * - 59:24
     - 0
   * - 63:60
     - type, ``4'h1``

Bits 22 and 23 count local peaks as defined under Local peaks, in the coarse sweep of the image's
first 2048 beats, so a long frame gives the flags of the image whose boundaries it reports. A
short frame runs no sweep and gives 0 in both. Exactly 16 local peaks in a half gives 0, and 17
gives 1. The flags are cleared when the next image starts and by ``rst_n``.

Revisions A and B always send 0 in bits 22 and 23, and they read the same ``ID`` as C. Software
that reads ``STEPPING`` 0 therefore can't tell whether a flag of 0 was measured. From ``STEPPING``
1 (revision D) on, the flags are always measured.

Boundary beat
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - score of the refined path
   * - 28:20
     - offset index ``kp`` of its peak, 0 to 511
   * - 34:29
     - slope index ``mp`` of its peak, 0 to 63
   * - 37:35
     - refinement offset step ``i``, two's complement, -2 to 2
   * - 40:38
     - refinement slope step ``j``, two's complement, -2 to 2
   * - 44:41
     - curvature step ``c``, two's complement, -4 to 4
   * - 59:45
     - 0
   * - 63:60
     - type, ``4'h2``

Boundaries leave in ascending order of ``kp``.

Function
--------

Pixel ``p(x, r)`` is the pixel in column ``x`` of row ``r`` of the image, for ``0 <= x, r <= 127``,
and 0 for any other ``x``.

Paths and scores
~~~~~~~~~~~~~~~~

Positions are integers in units of 2^-16 pixel. A path has an offset ``o``, a slope ``s`` and a
curvature ``q`` and lies at

    ``X(r) = o + s r + q r^2``,  for ``r = 0 .. 127``.

At row ``r`` the path is sampled between pixels ``xi = floor(X(r) / 65536)`` and ``xi + 1`` with the
weight ``w = (X(r) >> 12) & 15``, the first four fraction bits:

    ``sample(r) = p(xi, r) (16 - w) + p(xi + 1, r) w``.

The score is the sum of the 128 samples. It is at most 255 x 16 x 128 = 522,240 and fits in 20
bits. The arithmetic is exact for every register value in the map below.

Coarse sweep
~~~~~~~~~~~~

The coarse sweep scores 32,768 straight candidates. The candidate with slope index ``m`` (0 to 63)
and offset index ``k`` (0 to 511) has

    ``o = 16384 k`` (a quarter pixel per step),  ``s = SLOPE_START + m SLOPE_STEP``,  ``q = 0``.

The image half of an offset is left for ``k`` from 0 to 255 and right for 256 to 511.

Offset winners
~~~~~~~~~~~~~~

Each offset ``k`` gets one winner over the 64 slopes. Its score ``S(k)`` is the highest score at
that offset. The slopes that reach ``S(k)`` may form several runs of consecutive indices. The
winner's slope ``M(k)`` is the middle of the lowest such run, ``floor((m1 + m2) / 2)`` for the run
from ``m1`` to ``m2``. So a marking that several slopes follow equally well gets the slope in the
middle of them, and ``(k, M(k))`` always scores ``S(k)``.

Local peaks
~~~~~~~~~~~

The offsets are then taken in ascending order and divided into runs of consecutive offsets with
equal ``S``. A run from ``a`` to ``b`` with score ``v`` is a local peak when the run before it and the
run after it both score below ``v``. The image ends count as lower, so a run that starts at 0 or
ends at 511 needs only its other neighbour to be lower. The peak's offset is the middle of the
run, ``kp = floor((a + b) / 2)``, but never more than 63 offsets before its end, so
``kp = max(floor((a + b) / 2), b - 63)``. Its slope is ``M(kp)`` and its score ``v``. The half of a
peak is the half of ``kp``.

A plateau of equal scores across a wide marking is therefore one peak at its centre, and the
shoulder of a marking, which falls away from the marking's own peak, is never a peak.

The engine keeps the 16 best local peaks of each half: of more than 16, the highest scores, and of
equal scores the lower ``kp``. A peak that is dropped from a half with more than 16 may be missing
from the picks below, which revision C reports in the header (bits 22 and 23). Note that slanted
paths which cross a marking make small steps in ``S(k)``, so a half with one clean marking often
has more than 16 local peaks. In the review of revision C the reference model counted 32 on the
left and 69 on the right for a single clean column at x = 30, and 33 and 32 for the workload
image.

Peak selection
~~~~~~~~~~~~~~

Up to four peaks are picked from the kept local peaks, one after another. Each pick takes, among
the eligible peaks, the one with the highest score, and of equal scores the lowest ``kp``. A peak
is eligible when it has not been picked, fewer than two peaks of its half have been picked, and
``|kp - kp'| >= MIN_SEPARATION`` for every picked peak ``kp'``. Picking stops after four peaks or
when no peak is eligible. The separation is counted in offset steps (a quarter pixel) and also
holds across the centre, so a marking on the centre line yields one peak.

Take a marking A with its peak at offset 79 (19.75 pixels, score 400,000), whose shoulder at
offset 80 still scores 380,000, and a marking B at offset 95 (23.75 pixels, 300,000), with
``MIN_SEPARATION`` at 16. Both A and B are local peaks and the shoulder is not. A is picked first,
and B is eligible at a distance of 16, so B is picked second.

Refinement
~~~~~~~~~~

Each picked peak gets a family of 225 members, for ``i`` and ``j`` from -2 to 2 and ``c`` from -4 to 4:

    ``o = 16384 kp + i REFINE_OFFSET_STEP``
    ``s = SLOPE_START + mp SLOPE_STEP + j REFINE_SLOPE_STEP``
    ``q = c CURVE_STEP``

where ``mp`` is the peak's slope index. The member index is ``25 (c + 4) + 5 (j + 2) + (i + 2)``.
The family's best member is the one with the highest score. Of equal scores it is the one with
the smallest ``|c|``, then the smallest ``|j|``, then the smallest ``|i|``, and then the lowest
member index. The member with ``i = j = c = 0`` is the peak's own candidate, so refinement never
lowers a score, and a marking that many members follow equally well is reported straight and
centred.

A peak becomes a boundary when its best member's score is at least ``THRESHOLD``. The boundary beat
carries the peak's ``kp`` and ``mp``, the best member's ``i``, ``j`` and ``c``, and its score.

Timing of an image
~~~~~~~~~~~~~~~~~~

The result beats of an image depend only on its pixels and on the settings that it started with, never on how lanes met at the banks, on input gaps or on result backpressure. The image time
is the number of ``clk`` cycles from the cycle in which its first beat is accepted to the cycle in
which its last result beat is accepted, both counted. At ``LANES`` lanes it is about 2,048 + 4,309,504 / (0.9 x ``LANES``) cycles with
``img_valid`` and ``res_ready`` held high, and the specification's limit is 738,888 cycles.

Register file
-------------

The register file is an AXI4-Lite slave on ``axi_clk`` with 32-bit data and an 8-bit byte address.
Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore writes. ``WSTRB``
selects the bytes written. Reset values hold after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - stepping's own (below)
     - bits 31:16 block code 0x4C44, bits 15:8 ``STEPPING``, bits 7:0 register map version 0x01
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``ENABLE``: accept new images
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - bit 0 ``IMAGE_DONE`` (sticky, set when the last result beat of an image is accepted),
       bit 1 ``FRAME_ERROR`` (sticky, set by a short or long frame), bit 8 ``BUSY`` (RO, high
       from the first accepted beat of an image until its last result beat is accepted)
   * - 0x0C
     - ``COMMAND``
     - WO, reads 0
     - 0
     - bit 0 ``CLEAR_IMAGE_COUNT``: the next header carries image number 0; bit 1 ``COMMIT``:
       the next image uses the settings as they are now
   * - 0x10
     - ``IMAGE_COUNT``
     - RO
     - 0
     - bits 15:0, the image number of the next header to be built; a header already offered on
       ``res_data`` keeps its number
   * - 0x14
     - ``CYCLES``
     - RO
     - 0
     - the image time of the last finished image in ``clk`` cycles, 32 bits, saturating
   * - 0x20
     - ``SLOPE_START``
     - RW
     - 0x000F_0000
     - bits 19:0, two's complement, 2^-16 pixel per row (reset -1.0)
   * - 0x24
     - ``SLOPE_STEP``
     - RW
     - 0x0000_0800
     - bits 11:0, unsigned, 2^-16 pixel per row (reset 1/32)
   * - 0x28
     - ``REFINE_OFFSET_STEP``
     - RW
     - 0x0000_2000
     - bits 15:0, unsigned, 2^-16 pixel (reset 1/8)
   * - 0x2C
     - ``REFINE_SLOPE_STEP``
     - RW
     - 0x0000_0200
     - bits 11:0, unsigned, 2^-16 pixel per row (reset 1/128)
   * - 0x30
     - ``CURVE_STEP``
     - RW
     - 0x0000_0004
     - bits 7:0, unsigned, 2^-16 pixel per row squared
   * - 0x34
     - ``MIN_SEPARATION``
     - RW
     - 0x0000_0020
     - bits 8:0, in offset steps (a quarter pixel, reset 8 pixels)
   * - 0x38
     - ``THRESHOLD``
     - RW
     - 0x0001_0000
     - bits 19:0, lowest score that is reported

``ID`` is a constant of the stepping, and a write to it changes nothing, whatever its strobes.
``STEPPING`` was added by revision D, so the three steppings before it read 0 there, and software
can't tell A, B and C apart from ``ID``:

.. list-table::
   :header-rows: 1

   * - stepping
     - ``STEPPING``
     - ``ID``
   * - A, B, C
     - 0x00
     - 0x4C44_0001
   * - D, compact derivative
     - 0x01
     - 0x4C44_0101
   * - E
     - 0x02
     - 0x4C44_0201
   * - F
     - 0x03
     - 0x4C44_0301

A later stepping takes the next code, 0x04 for the stepping after F, and so on.

In revision F, four lanes' words can fall into one bank at different addresses where D's eight
banks kept them apart, and the losing lanes retry, so ``CYCLES`` may read more than D's for the
same image and settings. The reports are the same. At the reset settings no wave of lanes meets
such a conflict, and ``CYCLES`` reads D's value (377,846 for the workload's image, 376,417 for
the testbench's directed image 1). With ``CURVE_STEP`` at 255 the testbench's engine run took
756,334 cycles in F against 755,898 in D.

An access to any other address of the 256 is unmapped. Its read returns 0 with ``RRESP = SLVERR``
(``2'b10``), and its write changes nothing and returns ``BRESP = SLVERR``. Every mapped access
returns ``OKAY``, and a write to a read-only register or field changes nothing.

The settings ``SLOPE_START`` to ``THRESHOLD`` take effect together, and only through ``COMMIT``.
A write to a setting changes what the register reads back, but no image uses it until a
``COMMIT`` follows. ``COMMIT`` copies all seven settings at once into the committed set, and every
image uses the committed set as it stands in the cycle in which its first beat is accepted. An
update that takes several writes can therefore never reach an image half done, whatever the
timing of the images. After reset the committed set holds the reset values. A write or a
``COMMIT`` during a load, sweep or result transfer takes effect from the next image. ``ENABLE``
acts at once, between images. A write of a setting, ``COMMIT`` or ``ENABLE`` acts on the
``axi_clk`` edge that takes it, and ``CLEAR_IMAGE_COUNT`` and a ``STATUS`` clear on the ``clk`` edge
after it. The cycle that ends on the edge on which a request acts is the one that the rules under
Where requests meet call the same ``clk`` cycle.

Handshakes
~~~~~~~~~~

The slave follows the AXI4-Lite rules: a master may raise ``AWVALID`` and ``WVALID`` in either
order, holds each until its ready, and may hold ``BREADY`` and ``RREADY`` low. The slave takes
a write only with both its address and data, and answers each write with one response and each
read with one data beat, in order. It takes at most one outstanding write and one outstanding
read. Ready and valid outputs change only on ``axi_clk`` edges. With ``BREADY`` and ``RREADY`` high,
a write's response and a read's data are taken at the latest on the second ``axi_clk`` edge after
the first edge at which the request's valid signals are all high.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A read and a write accepted in the same ``axi_clk`` cycle proceed together. The read returns the
  value from before the write, whatever the addresses.
* A ``STATUS`` write of 1 to a bit and an event that sets that bit in the same ``clk`` cycle leave the
  bit set: the event wins.
* ``CLEAR_IMAGE_COUNT`` in the ``clk`` cycle in which a header is built (the cycle that ends on the
  edge at which its ``res_valid`` rises), while it waits, or in the cycle of its acceptance: the
  header keeps its number, and the next header carries 0.
* A register write during an image is seen from the next image (above).
* A ``COMMIT`` in the same ``clk`` cycle as the acceptance of an image's first beat: that image
  uses the settings committed before, and the next image uses the new ones.
* A settings write and a ``COMMIT`` in one ``axi_clk`` cycle cannot occur, because the slave takes
  one write at a time. A ``COMMIT`` commits the writes that completed before it.
* The lanes that need one bank in one cycle are served in the order of a priority that rotates every
  cycle. This order is invisible at the ports: every result beat is the same whatever the order.
* Image beats offered during a sweep wait (``img_ready`` low), as above.
* Result backpressure holds the engine at its last beat. The engine does not start the next image
  until the results of the current one are accepted.
* A transfer on the frame-store bus and any engine activity never interact.

Frame-store bus
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``fs_in_data[127:0]``, ``fs_in_be[15:0]``, ``fs_in_valid``, ``fs_in_last``
     - in
     - beat from the west
   * - ``fs_in_ready``
     - out
     - the block takes a beat on an ``fs_clk`` edge where ``fs_in_valid`` and ``fs_in_ready`` are high
   * - ``fs_out_data[127:0]``, ``fs_out_be[15:0]``, ``fs_out_valid``, ``fs_out_last``
     - out
     - beat to the east
   * - ``fs_out_ready``
     - in
     - the east side takes a beat on an ``fs_clk`` edge where ``fs_out_valid`` and ``fs_out_ready``
       are high

Beats leave in the order in which they entered, unchanged (data, byte enables and ``last``), none
lost or repeated. Once ``fs_out_valid`` is high, it and its beat stay unchanged until the beat is
taken, and the bus owner holds ``fs_in_valid`` and its beat in the same way. With ``fs_out_ready``
held high the bus passes one beat per ``fs_clk`` cycle, and a beat taken from the west at edge
``t`` can be taken at the east side at edge ``t + 2`` at the earliest, so the latency is two
cycles. ``fs_in_ready`` is a register output and never depends on ``fs_out_ready`` in the same
cycle. The stages hold at most four beats. From the fourth ``fs_clk`` edge after ``fs_rst_n``
rises, ``fs_in_ready`` is high at every edge whose two edges before had ``fs_out_ready`` high.
