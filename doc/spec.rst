======================
aradec specification
======================

1 Design
========

aradec decodes a rate-1/2 accumulate-repeat-accumulate (ARA) code with
1,024-bit information blocks. It has two levels. The partition
``aradec_core`` decodes a whole frame on its own and is placed four times
(``u_core0`` to ``u_core3``). The top ``aradec_top`` holds the soft-symbol
loader, frame dispatch, the in-order output merger, the AHB-Lite register
slave, the memory BIST controller and the IEEE 1149.1 TAP. The decode clock
is 115.2 MHz in IHP SG13G2, and the ports and registers are given in the
aradec interface document.

Each core runs a layered normalized min-sum decoder with sixteen lanes. The
edge messages live in three two-port SRAMs, the channel LLRs of B and Q and the
decided bits in two more, and the a-posteriori sums of the 1,024 repeated
nodes in a flip-flop array. The Python model (``model/aradec.py``) is the
bit-exact reference of this document: it gives the same decided bits, failure
flag and iteration count as the RTL for every frame.

2 Code
======

2.1 Encoder
-----------

A frame carries the information bits a(0..511) and b(0..511). The encoder
forms the following bits:

- precoder: p(j) = p(j-1) xor b(j) for j = 0 to 511, with p(-1) = 0;
- repetition: every a and p bit is repeated four times;
- inner accumulator: q(i) = q(i-1) xor the four repeated bits that the row
  map of section 2.2 connects to check i, for i = 0 to 1023, with q(-1) = 0.

The bits a, b and q are transmitted, 2,048 in all, in the order of the
interface document, section 2.1. The p bits are punctured.

The Tanner graph has 2,560 variable nodes (a, b, p, q) and 1,536 checks. Inner
check i joins four repetition edges, q(i-1) and q(i). Precoder check j joins
p(j-1), p(j) and b(j). The following table counts the edges.

======================================================  =======
Edges                                                   Count
======================================================  =======
repetition (a and p into inner checks)                  4,096
inner chain (q(i-1) and q(i) at check i)                2,048
precoder chain and b (p(j-1), p(j), b(j) at check j)    1,536
total                                                   7,680
======================================================  =======

The count includes the edges to the known states q(-1) and p(-1).

2.2 Groups and row map
----------------------

The repeated nodes form 64 groups of sixteen. Group g < 32 holds a(16g + n) for
n = 0 to 15. Group 32 + c holds p(32n + c) for n = 0 to 15, so that precoder
lane n finds its node of column c in slot n. Each group has four copies, one
for each repetition, and each copy is one row of the edge memory with one slot
for each node.

The inner chain is cut into sixteen segments of 64 checks, and lane l owns
checks 64l to 64l + 63. The inner layer has 64 steps, and in step s lane l
works on check 64l + s. Four repetition rows belong to each step. A row with
rotation r sends its slot k to lane (k + r) mod 16, so node k of the row's
group joins check 64(k + r mod 16) + s. The row map gives, for each step and
each of its four row slots, the group, the copy and the rotation. It is
``model/row_map.csv``, generated with a fixed seed by ``model/row_map.py``,
which also writes the ROM ``rtl/core/row_map_rom.sv``. The row map defines the
interleaver of the code, and the model builds the encoder and the parity
checks from the same table.

The generator keeps to three rules. Every step holds four different groups.
No group is used in either of the two steps before its last use, which leaves
at least 8 cycles between two reads of a group (15 in the generated map
in the forward direction and 13 in the backward one).
No two groups meet at two steps with equal rotation differences, so the
quasi-cyclic part of the graph has no cycle of length four.

2.3 Minimum distance
--------------------

A layout in which each row holds whole nodes, with their four copies in one
step, makes every pair of rows in a step a codeword of weight 8 or less, since
every check of that step then sees two ones. In this row map the four copies
of a node lie in four different steps. ``model/low_weight.py`` searched the
codewords of 1,190,640 small information patterns (every single and every
pair of a bits, every pair of b bits up to 32 apart, and every single a bit with
every b pair up to 4 apart). The lightest that it found has weight 30
(a(32) with a(419), and its quasi-cyclic shifts). The search is not
exhaustive, so this is an upper bound on the minimum distance.

3 Numbers
=========

The formats of the decoder's values are listed in the following table.
Internal values count quarters of a channel LLR step, so a channel LLR is
shifted left by 2 where it enters.

===================================  ===========================  ==========
Value                                Format                       Range
===================================  ===========================  ==========
channel LLR (symbol)                 4-bit two's complement       -7 to 7
channel LLR, internal                                             -28 to 28
a-posteriori sum (APP)               7-bit two's complement       -63 to 63
stored message (c2v, chain, Pm)      6-bit sign-magnitude         -31 to 31
variable-to-check message, full      8-bit two's complement       -94 to 94
check input                          full message saturated       -31 to 31
===================================  ===========================  ==========

A received -8 is taken as -7. A positive value means that the bit is more
likely 0, and the decision of a value v is 1 when v < 0. Sign-magnitude zero is
stored with its sign bit clear. Saturation clips to the range of the table.

The check operation is normalized min-sum. For inputs u and w, with
sgn(v) = -1 when v < 0 and +1 otherwise,

    u [+] w = sgn(u) sgn(w) scale(min(\|u\|, \|w\|)),
    scale(m) = floor(3m / 4),

and the same over more inputs with the product of the signs and the least
magnitude. The factor 3/4 was chosen on the model (section 11).

4 Memories
==========

4.1 Instances
-------------

The memories of one core are listed in the following table. All are IHP's
``RM_IHPSG13_2P_*_c2_bm_bist`` two-port macros behind one wrapper module for
each size. E0 to E2 are read on port B and written on port A.

==========  ========  =========================================================
Instance    Macro     Contents
==========  ========  =========================================================
E0, E1, E2  512x32    edge memory, one 96-bit row of 16 six-bit slots per address
L           256x32    channel LLRs of b and q, eight 4-bit LLRs a word
D           256x32    decided bits of the last frame, 16 bits a word
APP         flops     a-posteriori sums of a and p, 64 groups of 16 x 7 bits
==========  ========  =========================================================

4.2 Edge memory
---------------

Slot k of a row lies in bits 6k + 5 to 6k of the 96-bit row. E0 holds bits 31
to 0, E1 bits 63 to 32 and E2 bits 95 to 64. The rows are listed in the
following table. A chain node needs only the message of the direction that
the current pass does not carry, so the two edges of a chain node share one
slot.

========  =======================================================  ===========
Rows      Content                                                  Slot
========  =======================================================  ===========
0-255     row 4g + c: check-to-variable messages of copy c of      node k of
          group g                                                  group g
256-319   row 256 + s: inner chain message of check 64l + s        lane l
320-351   row 320 + c: precoder chain message of p(32l + c)        lane l
352-383   row 352 + c: precoder message Pm of p(32l + c)           lane l
384-511   unused
========  =======================================================  ===========

4.3 L and D
-----------

Word 2c + h of L holds the channel LLRs q(64l + c) for l = 8h to 8h + 7, LLR
l - 8h in bits 4(l - 8h) + 3 to 4(l - 8h), with -8 already taken as -7. Word 128 + 2c + h holds b(32l + c)
in the same way. Words 192 to 255 are unused. Because of the symbol order of
the interface document, eight consecutive b or q symbols fill one word. The a
LLRs go straight into the APP array.

Word g of D (g = 0 to 31) holds the decisions a(16g + n) in bit n. Word 32 + c
holds b(32n + c) in bit n, where b(j) = p(j) xor p(j-1) and p(-1) = 0. Bits 31
to 16 are written as 0.

4.4 Port use
------------

The following table gives the port use of every memory in each phase of a
frame. A dash means that the port is idle.

=============  =====================  =====================  =================  =================
Phase          E port B (read)        E port A (write)       L                  D
=============  =====================  =====================  =================  =================
load           \-                     \-                     A: one word in 4   \-
                                                             beats; B: \-
inner layer    one row a cycle        one row a cycle,       B: up to 4 words   A/B: previous
                                      8 cycles after read    in 5 cycles        frame's output
precoder       two rows in 2 cycles   two rows in 2 cycles   B: 2 words in 2    as above
layer                                                        cycles
pack           \-                     \-                     \-                 A: one word a
                                                                                cycle
BIST           BIST port only         BIST port only         BIST port only     BIST port only
=============  =====================  =====================  =================  =================

The output reads D on port B while the core loads and decodes the next frame.
A frame is packed only after the previous frame has left D. No port reads and
writes one address in one cycle, since the macros have no conflict logic.

5 Decoding
==========

5.1 Frame
---------

A core loads a frame in 1,024 beats. The a LLRs enter the APP array as
4 x LLR, 16 nodes every 8 beats, and the p groups are set to 0. The b and q
LLRs are written to L. Decoding starts when the last beat is written, and the
configuration (iteration limit 1 to 15, early stop) is the one latched with
the frame's first beat. Each iteration has an inner layer and a precoder
layer. Even iterations run forward (steps in increasing order) and odd ones
backward.

5.2 Inner layer
---------------

In step s, lane l works on check i = 64l + s. It gets the stored chain message
S(i) of row 256 + s, the four repetition inputs of the step's rows, and the
internal LLRs Lq(i) and Lq(i-1) (0 for i = 0).

For each repetition input, the full message is APP - c2v_old, the check input
x is the full message saturated to +-31, and the decision d is the APP's sign
as read. Each input carries its decision, because the sign of x can differ
from it.

The chain inputs are F = F_in(i), the message from q(i-1), and B = B_in(i),
the message from q(i). The lane carries the incoming message of the pass
direction from step to step and takes the other one from S(i).

- Forward: M_f is Fwd(i-1) from the lane's previous step, or at its first
  check the boundary message of section 5.4. M_b = S(i).
- Backward: M_b is Bwd(i+1) from the lane's previous step, or at its first
  check the boundary message. M_f = S(i).
- F = sat31(Lq(i-1) + M_f), except F = +31 at check 0, where q(-1) = 0 is
  known. B = sat31(Lq(i) + M_b).

The outputs are listed in the following table.

============  ==================================================================
Output        Value
============  ==================================================================
c2v_k         F [+] B [+] (x_m for m other than k)
Fwd(i)        F [+] x_0 [+] x_1 [+] x_2 [+] x_3
Bwd(i)        B [+] x_0 [+] x_1 [+] x_2 [+] x_3
APP_k         sat63(full_k + c2v_k), written back to the node
S(i)          M_f after a forward step, M_b after a backward step
q(i)          1 when Lq(i) + Fwd(i) + M_b < 0
parity(i)     d_0 xor d_1 xor d_2 xor d_3 xor q(i) xor q(i-1)
============  ==================================================================

q(i) is decided by check i alone, so each q node has one decision in each
pass. The parity of check 64l needs q(64l - 1), which lane l - 1 decides. In a
forward pass it is handed over at the end of the pass. In a backward pass lane
l - 1 decides it in its first step and hands it over, and lane l uses it in
its last step. For check 0, q(-1) = 0.

5.3 Precoder layer
------------------

In step c, lane l works on node p(j), j = 32l + c. It reads the APP of group
32 + c (slot l), the stored chain message T(j) of row 320 + c, the stored
precoder message Pm_old(j) of row 352 + c and the internal LLR Lb(j). The
node's rest is R = APP - Pm_old.

- Forward: alpha = F_p [+] Lb(j), where F_p is carried from the previous step,
  or is the boundary message at the lane's first node, or +31 for p(0).
  beta = T(j). The carry to the next node is sat31(R + alpha), and T(j) is
  written with alpha.
- Backward: beta is carried from the previous step, or is the boundary message
  at the lane's first node, or 0 for p(511), which has no check 512. alpha =
  T(j). The carry to the next node is sat31(R + beta) [+] Lb(j), and T(j) is
  written with beta.
- In both directions Pm_new = sat31(alpha + beta) is written to row 352 + c,
  and APP = sat63(R + Pm_new).

5.4 Segment boundaries and the stop rule
----------------------------------------

At the end of a pass each lane hands its last carry to the neighbour in the
pass direction, which uses it at its first check or node of the next pass in
that direction. Lane 0 in the forward direction and lane 15 in the backward
direction use the known chain ends instead. The boundary messages of both
directions are cleared when a frame starts, so each reads 0 until the
neighbour has finished a pass in that direction within the same frame. The
result of a frame therefore depends on the frame alone, not on the core or on
its previous frame.

An iteration converges when no inner check's parity failed and no APP write
of the iteration (in either layer) changed a decision. A frame ends after the
first converged iteration when early stop is on, and otherwise, or without
convergence, at the iteration limit. The frame's fail flag is 1 when its last
iteration did not converge. When no decision changed during the iteration,
every decision that a check read was already the final one, so a converged
frame's decided bits satisfy every check.

5.5 First iteration
-------------------

In the first iteration of a frame every stored value read from E (c2v_old,
S, T and Pm_old) is taken as 0, whatever the memory holds. The memories are
never cleared, so a frame decodes the same after reset, after another frame
or after BIST, and a gate-level simulation from random memory contents matches
the model.

5.6 Decided bits
----------------

After the last iteration the decisions are packed into D (section 4.3),
reading one APP group a cycle, and then sent out 16 bits a beat in the order of
the interface document, section 2.2.

6 Pipeline
==========

6.1 Schedule
------------

Cycle numbers count from the start of an iteration. The rows of one iteration
are read at the cycles of the following table, and every row is written back
exactly 8 cycles after its read.

===============  =================================  =========================
Layer            Row read                           Cycle
===============  =================================  =========================
inner            chain row of the k-th step          5k, k = 0 to 63
inner            repetition row in slot m            5k + 1 + m, m = 0 to 3
precoder         chain row of the k-th step          327 + 2k, k = 0 to 31
precoder         Pm row of the k-th step             328 + 2k
===============  =================================  =========================

The k-th step is step k in a forward and step 63 - k (31 - k) in a backward
iteration. An iteration takes 398 cycles, and the next one starts directly.
The 7 idle cycles after each layer let the last writes of a layer land before
the other layer reads the same APP groups.

An APP group is read in the cycle of its row and written in the cycle of the
row's write. A read sees every write made in or before its own cycle, so a
group must not be read twice within 8 cycles. The row map keeps at least 15
cycles between two reads of a group. An RTL assertion checks that every edge
row is written exactly 8 cycles after its read, and that no macro reads and
writes one address in one cycle.

6.2 Stages
----------

The stages of one row are listed in the following table. Each is one clock
cycle.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
0      row read on port B of E0 to E2 (6.62 ns at the slow corner), captured in
       flip-flops at the macro pins; APP group read
1      variable units (full message, saturation, decision) and crossbar (16
       slots of 7 bits, the check input and the decision, to the lanes)
2      lane: check accumulation; on the check's last input, the chain step and
       the check's outputs
3      inverse crossbar (16 slots of 6-bit message) and write data; the row is
       written on port A at the following edge, and each slot's variable unit
       writes the new APP from the full message that it held since stage 1
=====  ===========================================================================

A check's first row is read four cycles before its last, so its outputs reach
the write port 8 cycles after its read, and the lane then issues one output a
cycle while it accumulates the next check. The lane holds two check states.

7 Clocks, resets and crossings
==============================

7.1 Clocks
----------

The clocks are listed in the following table. SDC clock names equal the port
names.

===========  ===========  ==========================================================
Clock        Period       Domain
===========  ===========  ==========================================================
``dec_clk``  8.680 ns     cores, loader, dispatch, merger, BIST controller
``hclk``     20.833 ns    AHB slave and its counter
``tck``      50.0 ns      TAP; in the test modes, every other register
===========  ===========  ==========================================================

``hclk`` and ``tck`` are asynchronous to ``dec_clk`` and to each other. The
setup uncertainty is 3% of each period (0.261, 0.625 and 1.5 ns), the hold
uncertainty 50 ps, and the derates 5% early and late. Every crossing goes
through a synchronizer wrapper and is bounded by ``set_max_delay`` of one
decode period with ``set_false_path -hold``.

7.2 Crossings
-------------

The crossings are listed in the following table. A receiver that sees its
sender's domain in reset ignores the sender, and a receiver that was reset
alone takes the sender's current value on release, so a reset of one side
never shows as an event or leaves a stale value.

===================  ============  ===================================================
Signal               Direction     Scheme
===================  ============  ===================================================
CTRL to the cores    hclk to dec   four-phase handshake that runs continuously, so the
                                   shadow follows CTRL. The held fields have no reset
                                   and do not load while hresetn is asserted.
fabric reset         hclk to dec   hresetn's level, sampled by a plain hclk register,
                                   through a two-flop synchronizer. While it is seen
                                   low, the shadow loads CTRL's reset values on the
                                   clock, so the cores, which sample the shadow on
                                   every edge, never see it change asynchronously.
frame errors         dec to hclk   toggle per event, cleared by hresetn alone (its
                                   level, through a reset synchronizer on dec_clk), so
                                   a decode reset neither makes nor loses an event. A
                                   frame whose last beat meets the reset's assertion
                                   is in progress and lost. The reference follows the
                                   toggle for 3 hclk cycles after hresetn, and nothing
                                   is counted then.
BIST RUN             tck to dec    level, started on a rising edge. The edge detector
                                   reloads the level for 3 cycles after dec_rst_n.
RUN ready            dec to tck    level, high once the edge detector has settled,
                                   through a two-flop synchronizer. While it is low
                                   the TAP holds RUN at 0.
BIST status          dec to tck    levels through two-flop synchronizers
===================  ============  ===================================================

dec_rst_n reaches the decode domain through a reset synchronizer, which
asserts at once and releases after two cycles. hresetn ends at hclk
registers, and the decode domain sees only its sampled level.

7.3 Modes
---------

The modes, used as SDC and sign-off mode names, are listed in the following
table.

===========  =====================================  ====================================
Mode         Setting                                Clocks
===========  =====================================  ====================================
``func``     test_mode = 0, scan_en = 0             dec_clk, hclk, tck
``shift``    test_mode = 1, scan_en = 1             tck through the root muxes, 20 MHz
``capture``  test_mode = 1, scan_en = 0             tck through the root muxes, 20 MHz
``bist``     test_mode = 0, BIST enable set         dec_clk, hclk, tck
===========  =====================================  ====================================

In ``capture`` a single ``tck`` edge clocks the registers of all three former
domains. The functional crossing exceptions do not apply there, and hold is
closed between every pair of registers, because a scan pattern would
otherwise capture a value launched by the same edge.

8 Test
======

Full scan covers every register but the TAP's. The TAP's registers are scan
cells whose scan input is their own output, so in the netlist they hold their
state while ``scan_en`` is high. The RTL has no scan cells and lets the TAP
follow TMS, so TMS is held high during scan. Each core has 4 chains and the top 4, on
``scan_in[19:0]`` and ``scan_out[19:0]``, of equal length to within one
register and stitched by location. Every chain ends on a register with a
live reset, so the scan outputs are known after a functional reset, and no
chain ends on the first stage of a synchronizer. Test mode holds every
asynchronous reset inactive, the frame-error toggle's reset synchronizer
included, whose reset is the sampled ``hresetn`` level, itself a scan
register. The top's chains run from
the decode clock's registers to the fabric clock's and then the test
clock's. In shift mode the tree reaches the decode clock's registers last,
because it matches the cores' insertion delay there, so this order needs no
hold repair between the domains. Clock gates are ``sg13g2_slgcp_1`` with their
test enable on ``scan_en``, behind one wrapper. The BIST is described in the
interface document, section 6.

9 Floorplan and power
=====================

The core is a 1.5:1 landscape rectangle at 50% utilization, where utilization
is standard-cell area over the core area less the macros and their 20 um
halos. The macros lie on the edges with their pins facing the lanes, as in the
following table. D keeps one site (0.48 um) from the east edge, because the
Metal2 track through its pins otherwise falls on a boundary of the global
routing tiles and its pins' access points land in a tile inside the macro.

==========  ==========================  ===========  =========
Macro       Place                       Orientation  Pins face
==========  ==========================  ===========  =========
E0, E1      south edge, side by side    FS           north
E2          north edge, centred         N            south
L           west edge, upright          W            east
D           east edge, one site in      E            west
==========  ==========================  ===========  =========

The core's grid is Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the core's supply pins. The top places the four
cores 2 x 2 with channels of at most 40 um, the south row in N and the north
row in FS, so every core's port edge faces the centre channel. TopMetal2
carries power at the top, fed by five taps per supply net along the north and
south edges, one in the middle of each bar segment. The static drop limit of
2% at 1.25 times the workload's power is shared as 0.32% in the core and
1.28% at the top. The outline follows from the
first synthesis and is recorded in the run records.

10 Budgets
==========

10.1 Cycles
-----------

The cycle budget of one iteration is given in the following table.

=================================  ======
Item                               Cycles
=================================  ======
inner layer (64 steps of 5)        320
layer change                       7
precoder layer (32 steps of 2)     64
layer change                       7
iteration                          398 (limit 520)
=================================  ======

A core loads a frame in 1,024 cycles, decodes it in up to 10 x 398 cycles,
packs it in about 70 and sends it out in 64 beats while the next frame loads.
One core then takes about 5,100 cycles a frame, so four cores accept a frame
every 1,275 cycles (limit 1,600), 92.5 Mb/s decoded (limit 73.7). The BIST runs
March C- on port A and then port B of every SRAM in parallel, 10 x 512 x 2 =
10,240 cycles plus the drain and the TAP's access, within 50,000.

10.2 Size
---------

The first estimate was 17,000 cells (320,000 um2) for each partition and
12,000 for the top, 80,000 placed in all. The first synthesis of the
partition (run 2, commit 1cb6261) gave 36,696 standard cells, 11,559 of them
flip-flops and 3,934 buffers and inverters, in 864,563 um2. The RTL as frozen
synthesizes to 36,853 cells (run 17b). Of the 157 more, 151 are in the
lanes and 15 are the port registers of ``bist_en`` and ``bist_cmd``, and the
scheduler has 9 fewer.

The following table gives the first synthesis by unit. Each count includes
the unit's own clock gates and select cells. The partition level holds the
96 flip-flops that capture E's read data at the macro pins, the 96 that hold
its write data, the clock gates of the lanes and the read path, and a tie
cell in each SRAM wrapper. The counts are from the flow's hierarchical
synthesis statistics, taken again from commit 1cb6261 with the same totals as
run 2.

=====================  =========  ======  ==========  ==========
Unit                   Instances  Cells   Flip-flops  Area (um2)
=====================  =========  ======  ==========  ==========
``app_array``          1          9,805   7,280       449,000
``lane``               16         15,822  2,176       229,000
``var_unit``           16         3,964   864         71,000
``layer_sched``        1          1,694   351         29,000
``bist_collar``        5          1,281   270         21,000
``xbar``               1          1,224   0           12,000
``xbar_inv``           1          1,048   0           10,000
``llr_load``           1          761     257         17,000
``dec_out``            1          717     169         13,000
partition level        \-         380     192         13,000
total                  \-         36,696  11,559      864,563
=====================  =========  ======  ==========  ==========

The APP array is the unit that the estimate did not foresee. The estimate
was made for a schedule that kept each node's four copies in one row, with
no a-posteriori store. The low-weight codewords of that layout (section 2.3)
called for the quasi-cyclic row map of section 2.2, which moved the node sums
into flip-flops. The array holds 7,168 bits of sums and a 112-bit read
register, with 64 group clock gates and a read select of 2,352 four-way
select cells. Its 9,805 cells are half of the excess over the estimate, and
its 449,000 um2 are 52% of the cell area and 83% of the excess over the
320,000 um2 estimated. The other units together take 26,891 cells, and the
estimate gave no count by unit to compare them with.

The lane count stays 16. The row map, and with it the code, is defined for
sixteen lanes, and 16 is the only count from 12 to 16 that cuts both chains
(1,024 inner and 512 precoder checks) into equal segments. With L lanes an
iteration takes 5 x ceil(1,024 / L) + 2 x ceil(512 / L) + 14 cycles. At 12
lanes, the lower end of the allowed range, that is 530 cycles, over the limit
of 520, and four cores would accept a frame about every 1,600 cycles
((1,024 + 10 x 530 + 70) / 4), at the limit with no margin. At 16 lanes the
bench measures 1,293 cycles between frames (``FIGURE frame_cycles``, CI run
of commit 3a93e40).

The planned size of the partition is therefore 37,000 cells, which replaces
the estimate of 17,000. The top's own logic stays within its estimate (1,281
cells in its first synthesis, 1,604 in run 21), so the four partitions and
the top plan about 150,000 synthesized cells. After placement and repair the
partition held 43,538 cells (run 3). The outlines were derived from this size
at the RTL freeze (run record "RTL freeze").

11 Performance
==============

The model's error rates over BPSK and AWGN, with the channel LLR quantized to
4 bits at unit gain, 10 iterations and early stop, are information and not a
target. They are recorded in the run records with the command that made them.
