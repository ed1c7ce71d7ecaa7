=========================
aradec interface
=========================

aradec is a four-core decoder for a rate-1/2 accumulate-repeat-accumulate
code. A frame of 2,048 soft symbols enters on the west edge, is decoded by one
of four identical cores, and leaves on the east edge as 1,024 decided bits.
Frames leave in the order in which they arrived. Software sets the iteration
limit and reads a frame-error counter over AHB-Lite. The memory BIST is run
from an IEEE 1149.1 TAP. This document gives everything that can be seen at
the ports and registers. The code, the schedule and the numbers are given in
the aradec specification.

1 Ports
=======

1.1 Top level
-------------

The ports of ``aradec_top`` are listed in the following table. Inputs on the
west and east edges are sampled, and outputs driven, by registers next to the
pins.

==================  =====  =====  =========  ===========================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  ===========================================
``dec_clk``         in     1      \-         decode clock, 115.2 MHz
``dec_rst_n``       in     1      async      decode-domain reset, active low
``sym_valid``       in     1      dec_clk    symbol beat valid
``sym_sof``         in     1      dec_clk    first beat of a frame
``sym_data``        in     8      dec_clk    two soft symbols, first in bits 3:0
``sym_ready``       out    1      dec_clk    beat accepted when valid and ready
``out_ready``       in     1      dec_clk    output beat accepted when valid and ready
``out_valid``       out    1      dec_clk    output beat valid
``out_last``        out    1      dec_clk    last beat of a frame
``out_fail``        out    1      dec_clk    frame ended with failing checks
``out_data``        out    16     dec_clk    16 decided bits
``hclk``            in     1      \-         fabric clock, 48 MHz
``hresetn``         in     1      hclk       AHB reset, active low
``hsel``            in     1      hclk       AHB-Lite slave select
``haddr``           in     12     hclk       byte address
``htrans``          in     2      hclk       transfer type
``hwrite``          in     1      hclk       write transfer
``hsize``           in     3      hclk       transfer size
``hwdata``          in     32     hclk       write data
``hready``          in     1      hclk       bus ready
``hreadyout``       out    1      hclk       slave ready, always 1
``hresp``           out    1      hclk       response, always 0 (OKAY)
``hrdata``          out    32     hclk       read data
``tck``             in     1      \-         test clock, 20 MHz
``trst_n``          in     1      async      TAP reset, active low
``tms``             in     1      tck        TAP mode select
``tdi``             in     1      tck        TAP data in
``tdo``             out    1      tck        TAP data out, changes on the falling edge
``test_mode``       in     1      static     scan test mode
``scan_en``         in     1      tck        scan shift enable
``scan_in``         in     20     tck        scan chain inputs
``scan_out``        out    20     tck        scan chain outputs
==================  =====  =====  =========  ===========================================

``test_mode`` and ``scan_en`` must be 0 in functional use.

1.2 Partition
-------------

Each core ``aradec_core`` (instances ``u_core0`` to ``u_core3``) has the ports
in the following table. All are on the partition's north edge and all are
timed on ``dec_clk``.

====================  =====  =====  ===================================================
Port                  Dir    Width  Function
====================  =====  =====  ===================================================
``dec_clk``           in     1      decode clock
``rst_n``             in     1      synchronized decode reset, active low
``ld_valid``          in     1      load beat valid
``ld_sof``            in     1      first beat of a frame
``ld_data``           in     8      two soft symbols
``ld_ready``          out    1      core can accept a new frame
``dq_ready``          in     1      output beat accepted
``dq_valid``          out    1      output beat valid
``dq_last``           out    1      last output beat of the frame
``dq_fail``           out    1      frame ended with failing checks
``dq_data``           out    16     16 decided bits
``cfg_max_iter``      in     4      iteration limit, 1 to 15, latched with the first beat
``cfg_early_stop``    in     1      stop on satisfied checks, latched with the first beat
``idle``              out    1      no frame loaded, decoding or waiting in D
``bist_en``           in     1      BIST owns the memories
``bist_cmd``          in     14     BIST operation, see section 6
``bist_fail``         out    5      sticky compare failure per SRAM (E0, E1, E2, L, D)
``test_mode``         in     1      scan test mode
``scan_en``           in     1      scan shift enable
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
====================  =====  =====  ===================================================

``ld_ready`` is high when the core is free to take a new frame. Once it has
taken a beat with ``ld_sof``, the core takes one beat in every cycle in which
``ld_valid`` is high until it holds 1,024 beats, so the load bus needs no
back-pressure within a frame. ``ld_sof`` is high on a frame's first beat alone.
A core takes a new frame once the output merger, which holds up to four
beats, has taken its last beat. So at most five frames are in flight,
counted from the first input beat to the last output beat, and the oldest
of five has at most four beats left to send.

2 Frame formats
===============

2.1 Soft symbols
----------------

A soft symbol is a 4-bit two's complement log-likelihood ratio. A positive
value means that the bit is more likely 0. The value -8 is taken as -7. A
frame is 1,024 beats of two symbols each, 2,048 symbols in the order of the
following table. The code bits A, B and Q are defined in the aradec
specification, section 2.

==========  ==========  =====================================================
Symbols     Beats       Content and order
==========  ==========  =====================================================
0-511       0-255       a(0) to a(511)
512-1023    256-511     b(32l + s) for s = 0 to 31, and within each s, l = 0 to 15
1024-2047   512-1023    q(64l + c) for c = 0 to 63, and within each c, l = 0 to 15
==========  ==========  =====================================================

Symbol 2k is in ``sym_data[3:0]`` of beat k and symbol 2k + 1 in
``sym_data[7:4]``. B and Q follow the column order in which the decoder's
sixteen lanes use them.

2.2 Decoded bits
----------------

A decoded frame is 64 beats of 16 bits, in the order of the following table.
Bit n of a beat is ``out_data[n]``.

==========  =======================================================
Beats       Content
==========  =======================================================
0-31        beat g: a(16g + n), n = 0 to 15
32-63       beat 32 + s: b(32n + s), n = 0 to 15
==========  =======================================================

``out_last`` is high on beat 63 alone. ``out_fail`` has the same value on
every beat of a frame. It is 1 when the frame reached the iteration limit with
a check unsatisfied or a decision still changing (aradec specification,
section 5.4). The decided bits are output in either case.

3 Symbol input
==============

A beat is accepted in a cycle in which ``sym_valid`` and ``sym_ready`` are both
high. A beat that has not been accepted may be withdrawn or changed. The first accepted beat of a frame must carry ``sym_sof``. A beat without
``sym_sof`` that arrives between frames is accepted and dropped. A beat with
``sym_sof`` inside a frame is taken as data and the frame goes on to its
1,024th beat, so a frame always has 1,024 beats.

``sym_ready`` is low in the following cases, and high otherwise:

- between frames, while no core is free (section 1.2);
- between frames, from a BIST request until the BIST has ended;
- during and after ``dec_rst_n`` as section 7 gives.

With fewer than four frames in flight and no BIST or reset, ``sym_ready`` is
low between frames for at most 3 ``dec_clk`` cycles.

``sym_ready`` never falls inside a frame, so a BIST request that arrives while
a frame is being loaded lets the frame finish loading first.

Frames are given to the cores in turn, each to the next free core in the
order core 0, 1, 2, 3. The output merger sends the frames out in the order in
which their first beats were accepted, whatever the order in which the cores
finish. The latency from the last input beat to the first output beat is
85 + 398 n cycles for n iterations (483 at one iteration, 6,055 at 15), about
2,700 cycles at 3 dB Eb/N0 with early stop.

4 Decoded output
================

An output beat is taken in a cycle in which ``out_valid`` and ``out_ready`` are
both high. ``out_valid``, ``out_data``, ``out_last`` and ``out_fail`` hold
while ``out_valid`` is high and ``out_ready`` is low. ``out_ready`` may stay low for any time. A
core whose output cannot leave keeps its frame, and when all four cores hold
frames ``sym_ready`` falls at the next frame boundary.

5 AHB-Lite registers
====================

5.1 Transfers
-------------

The slave has no wait states and always answers OKAY. A transfer is taken in
its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high.
Registers are 32 bits wide and word-aligned, ``haddr[1:0]`` and ``hsize`` are
ignored, and every access reads or writes the whole word. An address that the
following table does not list reads 0, and a write to it has no effect.

=======  ================  ======  ==========  ================================================
Offset   Name              Access  Reset       Fields
=======  ================  ======  ==========  ================================================
0x000    ``ID``            RO      0x41524443  constant
0x004    ``CTRL``          RW      0x0000001A  [3:0] MAX_ITER, [4] EARLY_STOP
0x008    ``FRAME_ERRORS``  RW      0x00000000  [15:0] COUNT
=======  ================  ======  ==========  ================================================

Unlisted bits read 0.

5.2 CTRL
--------

MAX_ITER is the iteration limit, 1 to 15. A write with MAX_ITER = 0 leaves
MAX_ITER unchanged and still writes EARLY_STOP. When EARLY_STOP is 1, a frame
stops after the first iteration whose decisions satisfy every check. When it
is 0, every frame runs to the limit.

A write takes effect in the decode domain within 8 ``hclk`` and 9
``dec_clk`` cycles (about 250 ns). Each core latches both fields with the
first beat of a frame, so a frame that has started keeps the values with which
it started. A frame whose first beat is accepted 20 ``hclk`` cycles or more
after the end of the write's data phase uses the new values. For a frame that starts earlier, either
the old or the new values are used.

5.3 FRAME_ERRORS
----------------

COUNT increments once for each frame that leaves with ``out_fail`` high, within
8 ``hclk`` cycles of the acceptance of the frame's last output beat.
It wraps from 0xFFFF to 0x0000. A write sets COUNT to the written value, so
software clears it by writing 0. When a write and an increment fall in the
same ``hclk`` cycle, the write is done first and the increment then applies
to the written value, so no error is lost.

The late change, built as a metal-only ECO of the top, makes COUNT saturate
at 0xFFFF in every case. An increment at 0xFFFF leaves it there, and so does
an increment in the cycle of a write of 0xFFFF.

6 Memory BIST
=============

6.1 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0101. ``trst_n`` resets it to Test-Logic-Reset, where IDCODE is selected.
TDI is sampled on the rising and TDO driven on the falling edge of ``tck``.
The instructions are listed in the following table.

=======  ===============  ======  =================================================
Code     Instruction      Length  Data register
=======  ===============  ======  =================================================
0b0001   ``IDCODE``       32      0x1A2DC001, captured in Capture-DR
0b1000   ``BIST_CTRL``    1       bit 0 RUN: written in Update-DR, captured as held
0b1001   ``BIST_STATUS``  22      captured in Capture-DR, see below
0b1111   ``BYPASS``       1       captures 0
other    ``BYPASS``       1       captures 0
=======  ===============  ======  =================================================

BIST_STATUS holds DONE in bit 0, BUSY in bit 1 and FAIL in bits 21:2. FAIL
bit 2 + 5k + m belongs to core k and SRAM m, with m = 0 to 4 for E0, E1, E2,
L and D. The status reaches the TAP through two-flop synchronizers on
``tck``, so a Capture-DR within 3 ``tck`` cycles of a change may return the
value before it.

6.2 Sequence
------------

A BIST run starts when RUN changes from 0 to 1 in Update-DR. To run again,
write 0 and then 1. A change of RUN during a run is ignored, and
Test-Logic-Reset, entered by ``trst_n`` or by TMS, clears RUN. Within 3
``tck`` cycles of the assertion of ``dec_rst_n`` the TAP clears RUN, and it
holds RUN at 0 until up to 6 ``dec_clk`` and 3 ``tck`` cycles after the
release, so a write of 1 in that time is refused and BIST_CTRL then captures
0. With ``tck`` stopped during ``dec_rst_n``, RUN keeps its value, and a RUN
of 1 then starts no run. DONE and FAIL clear when a run starts. The run goes
through the following steps:

1. ``sym_ready`` falls within 7 ``dec_clk`` cycles of the rising ``tck`` edge
   that leaves Update-DR, or at the end of the frame being loaded then.
2. Every core decodes the frames that it holds, and the output merger sends
   them out. BUSY is 1 from here.
3. Each SRAM port's BIST enable rises, with its functional enables held low
   for one cycle before and after.
4. March C- runs on port A and then port B of every SRAM of the four cores
   together, over the 512 or 256 words of each.
5. The BIST enables fall, again with one idle cycle on each side. DONE rises,
   BUSY falls and FAIL holds the result, and ``sym_ready`` follows its usual
   rules again.

With no frames held, a run takes about 10,300 ``dec_clk`` cycles from
Update-DR to DONE, and it must end within 50,000. Frames held at the request
add the time they take to leave. DONE and FAIL hold until the next run
starts or ``dec_rst_n`` is asserted. The memories' contents after BIST are
of no concern to decoding (aradec specification, section 5.5).

6.3 March C-
------------

Each port runs the elements below, where w0 writes all zeros, r1 reads and
expects all ones, up counts from address 0 and down from the last address.
Every read is compared with its expected word in the SRAM's collar, and any
difference sets that SRAM's FAIL bit.

::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

6.4 Partition BIST port
-----------------------

While ``bist_en`` is high, each SRAM of a core takes one operation a cycle
from ``bist_cmd``, whose fields are given in the following table. The
256-word SRAMs (L and D) ignore an operation whose ADDR[8] is set, so the
controller's 512-word sweep reaches them in its lower half only. A read
that differs from the expected word sets that SRAM's bit of ``bist_fail``
within 8 ``dec_clk`` cycles, and the bit holds until CLEAR.

=====  =======  ==================================================
Bits   Field    Meaning
=====  =======  ==================================================
8:0    ADDR     word address
9      PORT     0 for port A, 1 for port B
10     WRITE    write the word
11     READ     read the word and compare it
12     DATA     the written or expected word is 32 copies of this bit
13     CLEAR    clear the FAIL bits
=====  =======  ==================================================

7 Resets
========

The three resets are independent. Each clears only its own domain, and a
crossing between domains is built so that a reset of either side alone
creates no event and leaves no stale value (aradec specification, section
7). The following table gives what each reset does.

=============  ==================================================================
Reset          Effect
=============  ==================================================================
``dec_rst_n``  clears the cores, loader, dispatch, merger and BIST controller.
               Frames in progress are lost, and no output beat is given for
               them. The configuration is reloaded from CTRL, BIST status
               reads 0, and the TAP holds RUN at 0 (section 6.2).
``hresetn``    clears the AHB registers (CTRL to 0x1A, COUNT to 0). The decode
               domain takes the reset values of CTRL within one ``hclk`` and 3
               ``dec_clk`` cycles of the assertion. A frame whose first beat is
               accepted from one ``dec_clk`` cycle before the assertion to one
               ``hclk`` cycle after it uses either the old or the reset values.
               A transfer may start in the first ``hclk`` cycle after release.
``trst_n``     resets the TAP (IDCODE selected, RUN = 0). A running BIST goes on
               to its end. The TAP accepts TMS from the first ``tck`` edge after
               release, which must be with TMS high.
=============  ==================================================================

``sym_ready`` and ``out_valid`` are low during ``dec_rst_n`` and at the first
four rising edges of ``dec_clk`` after its release. ``dec_rst_n`` is asserted
asynchronously and released through a two-flop synchronizer on
``dec_clk``. ``hresetn`` must be released on a rising edge of ``hclk``, as an
AHB system delivers it. ``hclk`` runs at 12 to 48 MHz and ``tck`` at up to 20
MHz, and each reset lasts at least 200 ns and 4 cycles of the slowest clock
that observes it: ``dec_clk`` and ``tck`` observe ``dec_rst_n``, ``hclk`` and
``dec_clk`` observe ``hresetn``, and ``tck`` observes ``trst_n``. ``dec_clk``
and ``hclk`` must run during every reset, and ``tck`` may stop.

8 Test modes
============

With ``test_mode`` at 1, every register but the TAP's is clocked from ``tck``
through the clock muxes at the roots of the ``dec_clk`` and ``hclk`` trees, and
the internal asynchronous resets are held inactive. ``scan_en`` at 1 shifts
the chains. The chains are listed in the following table.

=================  ======================  ===============================
Chains             Ports                   Registers
=================  ======================  ===============================
4                  ``scan_in[3:0]``        top level
4 per core         ``scan_in[4k+7:4k+4]``  core k
=================  ======================  ===============================

``scan_out`` numbering follows ``scan_in``. A chain never ends on the first
stage of a synchronizer. The TAP's registers are not on a chain.

With ``test_mode`` at 1 and ``scan_en`` at 0, the AHB-Lite slave works as in
section 5 with its transfers timed on ``tck``, and ``hresetn`` and
``dec_rst_n`` have no effect.
