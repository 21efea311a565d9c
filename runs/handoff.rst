Hand-off views
==============

``make handoff`` was run on the layouts that make builds at commit 8f1bcf2. The partition's
final stage reads setup +5.3 ps at SS and hold +7.9 ps at FF, and the top's final stage reads
setup +39.4 ps at SS and hold +11.9 ps at FF, the figures of run xbar_11. The first run took
3 min 1 s on three threads. It wrote the partition's shift views and parasitics, the top's
abstract, views and parasitics, and reran the partition's functional views once, because their
script had changed. Those came out byte for byte as before, so the top's stages stayed as they
were. A second ``make handoff`` did nothing (2 s).

===========================  ==========  =====================  ===========
partition file               bytes       top file               bytes
===========================  ==========  =====================  ===========
``vault_pair.gds``           29,934,322  ``xbar.gds``           282,942,008
``vault_pair.lef``           905,001     ``xbar.lef``           8,568,010
``vault_pair.v``             2,432,417   ``xbar.v``             8,571,546
``vault_pair_func_SS.lib``   3,543,595   ``xbar_func_SS.lib``   9,151,289
``vault_pair_func_TT.lib``   3,530,092   ``xbar_func_TT.lib``   9,143,461
``vault_pair_func_FF.lib``   3,572,609   ``xbar_func_FF.lib``   9,457,411
``vault_pair_shift_SS.lib``  3,250,612   ``xbar_shift_SS.lib``  8,429,627
``vault_pair_shift_TT.lib``  3,229,452   ``xbar_shift_TT.lib``  8,406,845
``vault_pair_shift_FF.lib``  3,255,051   ``xbar_shift_FF.lib``  8,170,808
``vault_pair_SS.spef``       15,631,727  ``xbar_SS.spef``       92,090,727
``vault_pair_TT.spef``       15,631,720  ``xbar_TT.spef``       92,090,733
``vault_pair_FF.spef``       15,631,763  ``xbar_FF.spef``       92,090,733
``vault_pair_func.sdc``      6,862       ``xbar_func.sdc``      6,992
``vault_pair_shift.sdc``     4,740       ``xbar_shift.sdc``     2,622
===========================  ==========  =====================  ===========

The three SPEF files of a level come from separate extractions with the same rules and differ
only in the fifth digit of a few dozen values.

Top view read back
------------------

``make handoff-check-view`` (25 s) times the routed top at SS under ``constraints/xbar_func.sdc``
and reads every port's worst setup and hold path. It then wraps ``xbar_func_SS.lib`` in a netlist
of the same ports and times it under the hand-off's copy of those constraints
(``xbar_func.sdc``). The top counts each port's budget
from the clock arrival at its reference register, where the wrapped view counts it from the
clock at the pin, so the comparison adds that arrival to the view's slack and takes off the
reconvergence credit that the top's path gets against the register.

The first read-back dropped the derates from the view's constraints, on the assumption that the
view carried them. Output ports then differed by up to 26.5 ps. The path of
``ring_out_data[2]`` showed why: the view's clock-to-output arc is 906.3 ps, and the top's late
path from the clock pin is about 951 ps, 5% more. The views carry no derate. Timed under the constraints as
they are, and with the credit taken off, the gaps fell to the table below.

================================  =====  =====  ========  =========  ===========
interface                         check  ports  top (ps)  view (ps)  largest gap
================================  =====  =====  ========  =========  ===========
``link*_data``                    setup  1024   +130.7    +128.8     -11.2
``link*_data``                    hold   1024   +68.4     +69.5      +9.1
``link*_valid``, ``link*_start``  setup  8      +184.7    +179.2     -6.0
``link*_token_count``             setup  12     +131.4    +131.2     -0.6
``ring_in_*``                     hold   43     +175.6    +175.8     +0.7
``ring_out_*``                    hold   44     +151.5    +151.3     -0.8
``scan_out``                      setup  8      +44.7     +44.2      -0.9
``vault*_credit``                 hold   16     +58.3     +58.1      -0.2
``vault*_flit``                   setup  2048   +182.6    +182.3     -0.4
``vault*_flit``                   hold   2048   +114.5    +114.3     -0.2
================================  =====  =====  ========  =========  ===========

The top and view columns are the worst slack of each interface in the top's own terms, and the
gap is the largest difference at one port. Output ports agree within 1 ps. The link inputs
differ by up to 11.2 ps because the view holds the wire between each pin and its first buffer
as one pin capacitance, so the driver's delay into it is not the delay into the routed wire. The check passes at 12 ps on all 6,470 port checks:

.. code-block:: text

   pass: 6470 port checks within 12.0 ps, 14 ports apart

The same check at FF (``make handoff-check-view HANDOFF_CORNER=FF``, 2 min 49 s with the views
rebuilt after a fresh checkout) passed with smaller gaps, at most 6.2 ps on the link pins and
0.9 ps elsewhere:

=================  ======  ===========  ===========  ===========
interface          check   top (ps)     view (ps)    largest gap
=================  ======  ===========  ===========  ===========
``link*_data``     setup   +356.0       +353.4       -6.2
``link*_data``     hold    +21.5        +21.7        +5.8
``vault*_credit``  hold    +19.6        +19.5        -0.1
``vault*_flit``    hold    +48.6        +48.6        -0.2
=================  ======  ===========  ===========  ===========

The rebuilt top views had the same checksums as the first ones, all 14 files, and a later
rebuild of both levels' views (2 min 49 s) gave the same checksums for all 28 files.

The 14 reset pins are listed apart. Their bound ignores clock latency, which an arc cannot hold,
so through the view their setup slack is 175 to 403 ps better than the top's (``crst_n``
+353.2 ps in the top, +756.6 ps through the view). The credit that the view cannot give is the
other difference that a chip sees. It is up to 49.7 ps at ``scan_out`` and 39.1 ps at the vault
flits, and it makes the view pessimistic there.

``make handoff-check-view-catch`` (6 s) adds 40 ps to every setup and hold table of the view and
requires the comparison to fail:

.. code-block:: text

   FAIL: link0_data[116] setup: layout 380.3 ps, view 339.3 ps, -41.0 ps apart
   FAIL: 2182 port checks differ by more than 12.0 ps or fail to match
   expect-failure: caught, exit 2 with 'differ by more than' reported

Partition views read into the top
---------------------------------

``make handoff-check-partition`` (32 s) times the top's final layout at SS and FF as its final
stage does, with the partition's abstract and functional views taken from ``build/handoff``:

=======  ===============  ============  ============
corner   figure           final stage   hand-off
=======  ===============  ============  ============
SS       setup WNS / TNS  +39.4 / 0.0   +39.4 / 0.0
SS       hold WNS / TNS   +24.6 / 0.0   +24.6 / 0.0
FF       setup WNS / TNS  +149.7 / 0.0  +149.7 / 0.0
FF       hold WNS / TNS   +11.9 / 0.0   +11.9 / 0.0
=======  ===============  ============  ============

The hand-off's functional views are copies of the files that the top was built on, so this
shows only that the copies, the abstract and the read path are intact.
``make handoff-check-partition-catch`` (33 s) adds 100 ps to every check and clock-to-output
table of the slow view, and the comparison fails (SS setup -60.6 ps, hold -2.5 ps).

Not checked
-----------

The top's functional views were read back at SS and FF only. The TT view and every shift view
were written but not read back, and the partition's shift views were not read into
the top. Of the flattened SDC files only the top's functional one was read by a timer. The GDS files are the flow's own and
were not compared with the abstracts. The sign-off command was not run on any hand-off file.
All slacks here rest on the register files' typical-only timing where a path passes one, and
are estimates there.

On the release layouts
----------------------

``make handoff`` was run again on the release layouts (runs vault_pair_12 and xbar_17, built at
commit 509a21b on eight threads, which the release sign-off rebuilds). The partition's views
read back into the top gave the top's own figures exactly (``make handoff-check-partition``)::

   FF     setup wns      173.3     173.3
   FF     hold wns         9.4       9.4
   pass: 2 corners within 0.05 ps

The top's slow view did not read back within the 12 ps tolerance (``make handoff-check-view``):
134 port checks differ by more, all on link data inputs (``link0_data``, ``link2_data``,
``link3_data``), where the view reads setup up to 21.2 ps worse and hold up to 15.6 ps better
than the routed top::

   FAIL: link3_data[149] setup: layout 377.3 ps, view 356.1 ps, -21.2 ps apart
   FAIL: link3_data[149] hold: layout 97.6 ps, view 113.2 ps, +15.6 ps apart
   FAIL: 134 port checks differ by more than 12.0 ps or fail to match

The cause is the one found on xbar_11, where the same inputs were 11.2 ps apart: the view takes
each pin's wire as one capacitance, so the driver's delay into it differs from the routed
wire's. On xbar_17 the gap is larger; the link inputs' wires of the two layouts were not
compared. The tolerance was not changed. Until the views model the wire, the integration notes
ask for 25 ps of setup margin on the link data inputs when the chip is timed with the top's
view; the hold side is optimistic. The check stays failing and is listed in ``signoff/pending`` (``handoff_view``).
