Flat timing across the hierarchy
================================

The top is timed with the partition opened: the top's final netlist and the partition's
final netlist are linked, so that ``vault_pair`` is defined by its gates and not by its timing
view, and each of the eight copies reads the partition's parasitics under ``u_pair<p>``. Each
mode (``func``, ``shift``) is timed at SS, TT and FF in a session of its own, with one corner
loaded, the top's constraints of that mode, propagated clocks, 5% derates and 10% on the
register-file macros. You run it with ``make flat-timing``, which takes about ten minutes on
four threads (two sessions of two threads).

The top's constraints see each partition as a box, so the flat run adds the partition's own
crossing bounds (core, vault and ring clocks at the shorter period, no hold check) on the
endpoints inside each copy. The kit's clock-gate arcs pass the clock only while ENA or SE is
high, so the run reads copies of the sequential views without that condition, as sign-off
does. ASAP7 has one set of extraction rules, so every corner reads the same parasitics.

Inputs of this run
------------------

==========  ==================================================  ==========================================
level       netlist and parasitics                              own slack
==========  ==================================================  ==========================================
xbar        ``build/xbar/6_final.def`` of run xbar_11,          flow report ``6_final_corners.txt`` (func
            extracted by the run                                at SS and FF only)
vault_pair  ``build/vault_pair/6_final.def`` (the signed-off    sign-off ``report.json`` of the same DEF
            layout), extracted by the run
==========  ==================================================  ==========================================

Command::

   make flat-timing FLAT_TOP_SIGNOFF=

Slack
-----

Worst slack in ps, flat and at each level's endpoints, beside each level's own figure
(``build/flat/summary.txt``):

=====  ======  =====  =======  ==========  =======  ===========  ========  =======
mode   corner  check  flat     top ends    own top  pair ends    own pair  verdict
=====  ======  =====  =======  ==========  =======  ===========  ========  =======
func   SS      setup  31.4     46.2        39.4     31.4         6.1       pass
func   SS      hold   17.8     24.3        24.6     17.8         17.8      pass
func   TT      setup  142.2    142.2       none     188.1        47.6      pass
func   TT      hold   11.2     16.5        none     11.2         11.2      pass
func   FF      setup  175.9    175.9       149.7    252.9        73.0      pass
func   FF      hold   7.8      11.4        11.9     7.8          7.8       pass
shift  SS      setup  3950.5   3950.5      none     4231.2       2265.3    pass
shift  SS      hold   -70.4    24.3        none     -70.4        16.8      FAIL
shift  TT      setup  4261.3   4261.3      none     4436.0       2331.5    pass
shift  TT      hold   -68.0    16.5        none     -68.0        11.0      FAIL
shift  FF      setup  4431.3   4431.3      none     4547.9       2363.7    pass
shift  FF      hold   -67.2    8.3         none     -67.2        6.5       FAIL
=====  ======  =====  =======  ==========  =======  ===========  ========  =======

The functional mode passes at every corner, and the top's own endpoints pass in both modes
(shift hold +24.3 / +16.5 / +8.3 ps, after the routed repair's delay cells of run xbar_11,
``runs/xbar_shift_hold.rst``). Shift hold fails at endpoints inside the partitions.

Shift hold inside the partitions
--------------------------------

A partition's own sign-off puts SCLK on its three clock pins (``cclk``, ``vclk``, ``rclk``) at
one arrival. At the top, SCLK reaches each of them through its own clock mux and tree, and the
top's shift balance evens out each mux's register mean, not the arrival at a partition's pins.
The partition's internal crossings then see the gap: at FF 282 endpoints miss and at SS 109
(a run of the same sessions that lists the 400 worst endpoints under 15 ps). At FF, by kind:

=========================================================================  =========
endpoint, by kind (all eight copies)                                       endpoints
=========================================================================  =========
``u_ring_node.held[*]`` from the vault ports' delivered counters                 128
``u_port*.u_write.u_freed_sync.stage1[*]`` from the read side's pointer          103
``u_ring_node.g_ack_sync[*]`` from the counters' acknowledge                      24
``u_port*.u_read.u_visible_sync.stage1[*]`` from the write side's pointer         11
``u_port1.u_error_counter.count[*]`` from the ring node's write strobe             8
handshake synchronizers of the vault ports                                         8
=========================================================================  =========

The worst is ``u_pair1/u_port1.u_delivered_counter.ack`` into
``u_pair1/u_ring_node.g_ack_sync[1].u_ack_sync.stage1`` at -67.2 ps (FF). Neither level sees
these paths alone: the top times the partition by its view, which holds no path between two of
its clock pins. The next fix is at the top's clock stage, which should balance the shift
arrival at each partition's three clock pins; the other way is to give the partition's shift
constraints the top's arrival spread, so that its routed repair pads these synchronizers. The
miss stands in ``signoff/pending`` (``flat_timing``). Both ways were tried (record "Shift hold
inside the partitions: trials"): the first holds at one corner only, and the second closed the
partition's endpoints flat but its rebuilt top missed functional setup, so neither is taken. A
flat session at FF of the clean checkout's rebuild of xbar_11 (record "Both levels: whole
sign-off from one make signoff") read the same -67.2 ps. A third fix, a window between the
levels for the shift arrival at a partition's pins, closed flat timing in both modes at every corner on runs vault_pair_w3 and xbar_w2 (record
"Shift hold inside the partitions: the window between the levels").

Clock skew and insertion
------------------------

Latency is taken midway between early and late at every register clock pin of both levels,
clock gates and macros left out, from the clock port. Worst of each family (ps):

=====  ======  =====================  =========  ==========  ========
clock  corner  registers (top/pairs)  skew       insertion   target
=====  ======  =====================  =========  ==========  ========
CCLK   SS      4,120 / 16,488         68.3       478.5       120/650
CCLK   FF      4,120 / 16,488         42.9       309.3       120/650
LCLK   SS      1,161 each / none      19.4       277.3       60/380
VCLK   SS      264 / 560 each         46.6       233.3       60/380
VCLK   FF      264 / 560 each         37.4       151.1       60/380
RCLK   SS      206 / 1,168            28.4       317.3       none
SCLK   SS      11,082 / 22,136        110.3      743.6       none
SCLK   FF      11,082 / 22,136        98.5       434.6       none
=====  ======  =====================  =========  ==========  ========

Every functional clock meets its target at every corner.

Catch cases
-----------

``make flat-timing-catch`` must fail twice: a partition folder with a netlist and no parasitics
stops the session with ``FAIL: missing .../parasitics/SS.spef``, and shift constraints with the
period cut from 10 ns to 400 ps fail setup at FF.

Not run
-------

The top's own figures in the table come from its flow, which reports the functional mode at SS
and FF only; the top's sign-off figures of the same layout are in the README. No timing view of
the top was run against the same parasitics. Recovery, removal and pulse width are not judged
by this run.
