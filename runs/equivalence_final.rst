Equivalence of the final netlists
=================================

Until commit a3673c8, CI's equivalence step proved the partition's final netlist but the top's
placed one, so nothing in CI proved the top's stages after placement: the clock stage, which
takes the clock pins of the sixteen input-buffer macros off their nets and connects them again
by name around clock-tree synthesis, the repairs with their buffers and resized cells, the scan
fix, the ECO with its clock-pin buffers and delay chains, and the threshold recovery. Only
sign-off's own equivalence check, in ``make signoff``, looked at them. From a3673c8 on, ``make
equivalence`` proves ``6_final.def`` at both levels, and ``make equivalence-catch`` breaks the
top's final netlist as well as the partition's.

The run
-------

The layouts were built from RTL on 2026-12-27 with ``make vault_pair`` and ``make xbar`` in an
empty build folder at commit 35ae9f5, whose design, constraint, flow and tool files are those of
release 1.3 (commit fdce144; the commits between change documents, records, recorded figures, the
pending rows and one testbench comment). The flow's final reports give the figures of runs
vault_pair_17 and xbar_40:

==========  =========================  =======================  ===================
level       setup, SS (flow)           hold, FF (flow)          cell area
==========  =========================  =======================  ===================
vault_pair  +2.9 ps                    +7.9 ps                  4,883 um2
xbar        +11.3 ps                   +8.3 ps                  72,632 um2
==========  =========================  =======================  ===================

``make equivalence`` and ``make equivalence-catch`` then ran at commit a3673c8, on four threads
for the checker, with its budget of 1,200 s a level. The top's proof takes the partition as a box
compared at its pins, as before; the partition's own proof covers it.

===========================================  ======================  ========  =====  ==============
case                                         candidate cells         checker   total  verdict
===========================================  ======================  ========  =====  ==============
vault_pair, final netlist                    21,346                  8 s       13 s   EQUIVALENT
xbar, final netlist                          64,057, 24 boxes        14 s      29 s   EQUIVALENT
vault_pair, 2,730 INVx1 (R) made buffers     21,346                  12 s      17 s   NOT-EQUIVALENT
xbar, 10,136 INVx1 (R) made buffers          64,057                  38 s      53 s   NOT-EQUIVALENT
xbar, read clocks of two macros swapped      64,057                  43 s      57 s   NOT-EQUIVALENT
===========================================  ======================  ========  =====  ==============

The cell counts leave out tap, filler and decap cells; the 24 boxes at the top are the sixteen
input-buffer macros and the eight partitions. The swapped case connects the read clock pin of
``u_link0.u_buffer.g_macro[0].u_macro`` to the gated net of ``u_link1.u_buffer.g_macro[0].u_macro``
and the other way round, two gated nets of CCLK, which is the kind of fault that a wrong
reconnection in the clock stage would make. Every broken case ends in a difference (exit 1), not
in a time-out. The top's verdict, from ``build/equivalence/xbar/eqcheck.out``::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
   registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
   test_mode=0; ... control_rule: off (glitches on clocks and resets are not looked for); boxes,
   compared at their pins alone: 24

What the proof does not cover is unchanged: it holds ``scan_en`` and ``test_mode`` at 0, so the
shift mode and the scan chains are not proven, and with ``control_rule: off`` it looks for no
glitches on clocks and resets and checks no crossing between clocks.
