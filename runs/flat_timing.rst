Flat timing across the hierarchy
================================

The top is timed with the partition opened: the top's final netlist and the partition's
final netlist are linked, so that ``vault_pair`` is defined by its gates and not by its timing
view, and each of the eight copies reads the partition's parasitics under ``u_pair<p>``. Each
mode (``func``, ``shift``) is timed at SS, TT and FF in a session of its own, with one corner
loaded, the top's constraints of that mode, propagated clocks, 5% derates and 10% on the
register-file macros. You run it with ``make flat-timing``, which takes about six minutes on
four threads (two sessions of two threads, 3.5 GB each).

The top's constraints see each partition as a box, so the flat run adds the partition's own
crossing bounds (core, vault and ring clocks at the shorter period, no hold check) on the
endpoints inside each copy. The kit's clock-gate arcs pass the clock only while ENA or SE is
high, so the run reads copies of the sequential views without that condition, as sign-off
does. ASAP7 has one set of extraction rules, so every corner reads the same parasitics.

Inputs of this run
------------------

=========  ==================================================  ==========================================
level      netlist and parasitics                              own slack
=========  ==================================================  ==========================================
xbar       ``build/xbar/6_final.def``, extracted by the run    flow report ``6_final_corners.txt``
vault_pair sign-off's ``layout/final.v`` and ``parasitics/``   sign-off ``report.json`` of the same DEF
=========  ==================================================  ==========================================

The top's final layout still holds about 6,700 router violations after its repair stage, so
its parasitics are those of a layout that is not clean. Extraction by the layout tool refuses
such a layout, and the run then falls back to global-route estimates. The first runs of the
day used the top's global-routed and first routed databases with those estimates, and read about
70 ps worse on the spine (-299.0 ps) than the extracted layout does.

Command::

   make flat-timing FLAT_PAIR=build/signoff/vault_pair_full2 FLAT_PAIR_SIGNOFF=build/signoff/vault_pair_full2

Slack
-----

Worst slack in ps, flat and at each level's endpoints, beside each level's own figure. The
top's flow reports only the functional mode at SS and FF, so its other figures are missing.

=====  ======  =====  =======  ==========  =======  ===========  ========
mode   corner  check  flat     top ends    own top  pair ends    own pair
=====  ======  =====  =======  ==========  =======  ===========  ========
func   SS      setup  -227.9   -26.3       -220.9   -227.9       3.4
func   SS      hold   -1.8     -1.8        10.5     19.9         19.9
func   TT      setup  11.5     155.8       none     11.5         57.6
func   TT      hold   -9.0     -9.0        none     12.0         12.0
func   FF      setup  139.0    194.8       151.2    139.0        81.2
func   FF      hold   -13.5    -13.5       -4.8     6.3          5.8
shift  SS      setup  4080.7   4100.8      none     4080.7       2261.7
shift  SS      hold   -233.1   -233.1      none     -165.7       17.4
shift  TT      setup  4335.0   4360.3      none     4335.0       2329.2
shift  TT      hold   -148.2   -148.2      none     -98.9        7.8
shift  FF      setup  4479.3   4485.5      none     4479.3       2361.7
shift  FF      hold   -100.9   -100.9      none     -62.0        2.4
=====  ======  =====  =======  ==========  =======  ===========  ========

The check fails in seven of the twelve rows.

Differences and their causes
----------------------------

Spine into the partitions (func, SS). The worst path runs from a spine lane register to a
partition's lane select, and is the same path that the top's own report ends at the
partition's pin::

   u_spine.g_lane[1].u_lane.out_data[206]$_DFF_P_/QN   535.4
   load_slew18337/Y (BUFx3)                             987.0 (estimated wires)
   u_pair0/hold5431/Y (HB1xp67)                        1249.2
   u_pair0/u_port1.u_write.u_select.data[206]$_DFF_P_/D
   slack -227.9 flat, -220.9 at the top against the view

The top's own report already misses by 220.9 ps at the partition's pin, so both levels fail
here. The 7 ps between them come from the view's arcs against the gates (the first cell behind
the pin is a weak hold buffer, HB1xp67, whose delay follows the slow slew that the spine's long
wire gives it) and from the two extractions of the top, which this run does not separate. The
fix belongs to the top's spine repeaters.

Ring input hold (func, every corner). ``ring_in_data[37]`` to ``u_ring_node.word[37]`` misses
hold by 1.8 to 13.5 ps flat where the top alone reads +10.5 at SS and -4.8 at FF. The input
delay counts from the RCLK register nearest the mean arrival. Flat, the mean takes in the
1,168 ring registers of the partitions, which sit 10 to 20 ps before the top's 206, so the
reference moves earlier (345.4 ps against 355.5 at SS) and every ring input arrives earlier.
The budget is the top's own, so the flat figure is the pessimistic one. A bound counted from
the top's registers alone, or a hold buffer on the ring inputs, would clear it.

Shift hold inside the partitions. A partition's own shift timing puts SCLK on ``cclk`` and
``vclk`` at the same time, but at the top SCLK reaches the partitions' vault trees through the
south clock muxes about 250 ps after their core trees (565.6 against 816.4 ps at SS on the
worst path).
The vault side's synchronizers then capture core-side pointers and handshake bits 62 to 166 ps
too early, which no level sees alone. This is the insertion gap that the requirements name as
a risk, here on synchronizer inputs rather than scan hops.

Shift hold at the top. The raw vault resets (``vrst7_n`` into ``u_strip7``'s synchronizer,
-233.1 ps at SS) are timed from the SCLK mean arrival, while the strip's registers sit on the
late vault tree (829.3 ps). This path is the top's own and has no top sign-off figure yet.

Functional setup at the top's endpoints reads -26.3 ps flat at SS on a link receive CRC path,
within the top's own worst figure. The partitions' own paths keep their own slack flat (19.9
against 19.9 for hold at SS).

Clock skew and insertion
------------------------

Latency is taken midway between early and late at every register clock pin of both levels,
clock gates and macros left out, from the clock port.

=====  ======  =====================  =========  ==========  ======
clock  corner  registers (top/pairs)  skew (ps)  insertion   target
=====  ======  =====================  =========  ==========  ======
CCLK   SS      4,152 / 16,488         76.8       452.8       120/650
CCLK   FF      4,152 / 16,488         45.1       296.4       120/650
LCLK   SS      1,161 each / none      21.7       215.2       60/380
VCLK   SS      264 / 560 each         22.8       197.0       60/380
VCLK   FF      264 / 560 each         21.4       124.7       60/380
RCLK   SS      206 / 1,168            31.8       392.1       none
SCLK   SS      11,114 / 22,136        273.3      783.7       none
=====  ======  =====================  =========  ==========  ======

LCLK and VCLK give the worst skew and the worst insertion of their four and eight clocks. Every functional clock meets its
target at every corner. The partitions' CCLK registers stand 11 to 16 ps after the top's.

Catch cases
-----------

``make flat-timing-catch`` must fail twice, and did: a partition folder with a netlist and no
parasitics stops the session with ``FAIL: missing .../parasitics/SS.spef``, and shift
constraints with the period cut from 10 ns to 400 ps fail setup at FF (-5081.0 ps, where the
real constraints give +4479.3).

Not run
-------

The top has no sign-off run yet, so its own figures come from the flow and cover only the
functional mode at SS and FF. The top's layout was not clean, so its figures will move once it
routes without violations. No timing view of the top was run against the same parasitics, so
the view against gates share of each difference is read from the paths above and not
measured. Recovery, removal and pulse width are not judged by this run.
