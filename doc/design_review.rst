=====================
aradec design review
=====================

The architecture plan was reviewed twice before design work, each time by
reading it against the requirements and working concrete cases through it.
The following table keeps every fault that was shown, its severity, the fix
that the specification carries, and the test or run that covers it. Runs are
numbered as in the run table.

=====  =========================================================  ========  ==============================================  =============================================
Case   Failing case                                               Severity  Fix                                             Covered by
=====  =========================================================  ========  ==============================================  =============================================
R1     The crossbar carried only messages, whose sign can differ  serious   Each input carries its node's decision (APP     Bench run ``decode`` with case ``r1``, a frame
       from the node's decision, so a wrong frame could stop                sign) with the message (specification 5.2).     whose message signs and decisions differ in
       early with ``out_fail`` low.                                                                                         the stopping iteration.
R2     Two lanes decided the same segment-boundary q node from    serious   q(i) is decided by check i alone and handed to  Bench run ``decode`` with case ``r2``, a frame
       different metrics, so an error pattern could pass as a               the neighbour for its parity (specification     in which the two lanes' views of a boundary
       zero syndrome.                                                       5.2).                                           node differ near the stop.
R3     Six inputs per check put the write-back 13 cycles after    serious   One chain slot per check, five reads a check,   RTL assertion on the read-to-write distance of
       the read, beyond the 8-cycle round trip.                             four stages, one output a cycle: every row is   every row; bench ``FIGURE iteration_cycles``.
                                                                            written 8 cycles after its read.
R4     BIST entry switched BIST_EN with functional enables        serious   BIST closes dispatch, drains the cores and      RTL assertion on the idle-cycle rule; bench
       active, and BIST_CLK on its own gate misclocked reads.               keeps an idle cycle around every BIST_EN edge;  run ``bist`` with a request during traffic.
                                                                            CLK and BIST_CLK share one net.
R5     The first iteration read stale or random memory, so        serious   Every stored value reads as 0 in a frame's      Sign-off gate simulation from random and
       gate-level runs diverged from the model.                             first iteration (specification 5.5).            all-ones memory: partition run 11, 24 items
                                                                                                                            passed; bench runs with back-to-back frames.
R6     A reset of one domain alone made phantom events or stale   serious   Receivers watch the sender's reset and reload   Bench runs ``reset_dec``, ``reset_h``,
       configuration in the crossings.                                      on their own release; configuration latched     ``reset_t`` and ``config``.
                                                                            at a frame's first beat.
R7     Synchronized hresetn and trst_n left ports deaf after      serious   hresetn is used as delivered with its removal   Bench runs ``reset_h`` and ``reset_t`` with an
       release.                                                             timed; trst_n is the TAP's own reset.           access in the first cycle after release.
R8     The 12-lane fallback did not fit the code or the macros.   serious   Sixteen lanes, fixed.                           First-synthesis cell count in the run records.
R9     The top's TopMetal2 mesh could not exist and part of the   serious   Vertical TopMetal2 lines on the core straps     Sign-off ``ir``: partition passed in run 11,
       drop went unmeasured.                                                with TopVia2 along the overlap.                 top in run 12.
R10    SRAM power was counted twice.                              serious   SRAM power from Liberty only.                   Sign-off ``power``, partition run 11 (passed).
R11    L and D supply bars run along the Metal5 straps after      minor     TopMetal1 straps cross them with via stacks.    Floorplan check counts vias on every macro
       their turn.                                                                                                          supply bar.
R12    The D port stalled the precoder layer for 10 cycles.       minor     No longer applies: the p values live in the     ``FIGURE iteration_cycles``.
                                                                            APP array and the precoder layer reads E only.
R13    Configuration was called static while frames decode.       minor     Latched with a frame's first beat.              Bench run ``config``.
R14    Node degrees and macro pin layers were misstated.          minor     Text corrected.                                 None needed.
R15    The platform's 40 um halo gave 55% utilization.            minor     20 um halos; outline from the first synthesis.  Floorplan check (utilization, keep-outs).
S1     Whole-node rows put a node's four copies in one step, so   serious   Quasi-cyclic row map with each node's copies    ``model/low_weight.py`` (lightest codeword
       any two rows of a step formed a codeword of weight 8 or              in four steps and an APP array for the node     found: weight 30); model error rates in the
       less (weight 1 with b(0) alone when every step held two              sums (specification 2.2 and 4.1).               run records.
       p rows).
S2     The first backward pass took its boundary metrics from     serious   Boundary messages of both directions are        Bench run ``decode``: every frame, on whichever
       the core's previous frame, so a frame's result depended              cleared at frame start (specification 5.4).     core and after whichever frame, equals the
       on its core and history.                                                                                             model's result for the frame alone.
S3     A BIST request during loading blocked the loading frame,   serious   Dispatch closes only at a frame boundary,       Bench run ``bist`` with a request after about
       so neither the frame nor the BIST ever finished.                     after the frame being loaded has all its        500 beats of a frame.
                                                                            beats.
S4     A reset of the sending domain alone created a false event  serious   Each receiver synchronizes the sender's reset,  Bench runs ``reset_dec`` and ``reset_h``.
       or left old configuration in use.                                    ignores it while asserted, and takes the
                                                                            sender's reset state as its reference.
S5     Scan capture between the former clock domains was not      serious   Mode ``capture`` (test_mode 1, scan_en 0,       Sign-off timing in mode ``capture``: run 11
       timed, so hold could fail on the tester.                             every register on tck) without the functional   leaves partition hold misses of up to
                                                                            crossing exceptions.                            0.149 ns on scan inputs (open); top run 12.
=====  =========================================================  ========  ==============================================  =============================================
