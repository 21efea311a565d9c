Power at release 1.1
====================

Sign-off of release 1.1 (commit 6a35021, runs vault_pair_12 and xbar_24) puts the crossbar at
403.9 mW at TT on the workload run: 162.3 mW in the top's own instances, 32.0 mW of SRAM adders
(the limits' 2.0 mW for each of the sixteen 128x64 macros) and eight partitions at 26.2 mW each,
of which 16.6 mW is the partition's own instances and 9.6 mW its adders (1.2 mW for each 64x64
macro). This record splits those figures by unit, by cell group, by clock tree and by threshold,
shows the activity behind the largest parts, ranks what could be recovered and gives the power
with no packets moving.

Every table comes from ``scripts/power_breakdown.py`` run on the release run's sign-off folders,
final netlists and DEFs, with the sign-off outputs left as they were::

   make power-breakdown POWER_SIGNOFF=<release build>/signoff POWER_BUILD=<release build>

It took 63 s for both levels and writes its tables to ``build/power/<level>/tables.rst``. Sign-off
took the activity from a gate-level simulation of the locked testbench's ``workload`` run (seed 1,
core clock 709 ps), over the whole run of 5,496.8 ns (7,751 core cycles, reset and drain
included), in which the four links carried one beat per link clock in the 4,000 ns measuring
window and 6,858 packets were delivered. The simulation has no cell delays, so glitch power is not
in any figure. The partition's activity is that of ``u_pair0`` in the same run, and sign-off
counts every partition with it. TT is the kit's 0.7 V and 25 C.

How the script assigns power
----------------------------

Each leaf instance of sign-off's ``power/instances.tsv`` gets one unit, by these rules in order:

1. A cell on a clock tree belongs to the tree of the clock port that it is traced from: buffers,
   inverters, clock muxes (``*clock_mux.u_mux``) and clock gates at their clock pin, from each
   functional clock port, and then from ``sclk`` as far as the muxes. Clock gates therefore count
   with their tree and not with the unit that enables them.
2. Registers, latches, SRAM views and the other cells named from the RTL take the unit of their
   RTL path (``u_link3.u_read.read_data[248]$_DFF_P_`` is link 3's read side). In the top, a link
   unit is split into its receive side (``u_receive`` less ``u_crc``, with ``u_link_handshake``),
   its CRC check (``u_receive.u_crc``), its read side (``u_read``, ``u_core_handshake``) and its
   buffer (``u_buffer``); each vault port of the partition into its write side (``u_write``,
   ``u_error_counter``), its queue and its read side (``u_read``, ``u_delivered_counter``).
3. A chain of buffers and inverters takes the unit of the first driver that is neither. A chain
   that starts at a lane's launch register (``u_link<L>.u_read.lane_*``) or at its east register
   (``u_spine.g_lane[L].u_lane.out_*``) is that spine lane's repeaters, and its cells are placed
   in segments by their x location against the partitions' origins in the DEF. A chain that
   starts at a port or a partition pin takes the unit of that pin (``spine_*`` ports of the
   partition form the unit "spine inputs").
4. Any other cell takes the unit that its fanout reaches most often, counting the register, SRAM,
   partition and port pins reached through further unnamed logic.

The sums reproduce sign-off's figures exactly:

==============  ==================  ==================  ==========
sum             vault_pair (mW)     xbar (mW)           apart
==============  ==================  ==================  ==========
internal        13.333              124.168             0.000%
switching       2.156               35.744              0.000%
leakage         1.114               2.403               0.000%
instances       16.603              162.314             0.000%
``power_mw``    26.203              403.937             0.000%
==============  ==================  ==================  ==========

The script fails when it cannot read the activity, the instances table, the power script's list
of Liberty files, the report or the netlist, when a line does not parse, when an instance is in
one of the netlist and the table but not the other, when a register has no unit, when a listed
group is empty, or when a sum is more than 2% from sign-off's. ``make power-breakdown-catch``
cuts one line of the partition's activity short and passed (the script exits 1 with
``activity.tcl:100: line does not parse``).

The top
-------

By block, as sign-off's total (mW; the clock trees are CCLK 5.46, LCLK0-3 3.96, VCLK0-7 1.91,
RCLK 0.07 and SCLK 0.02 mW):

==========================================  ======  ======
block                                       power   share
==========================================  ======  ======
eight partitions (their own sign-off)       209.62  51.9%
link units (four, with their buffers)       123.19  30.5%
SRAM adders of the limits                   32.00   7.9%
spine repeaters                             21.73   5.4%
clock trees                                 11.42   2.8%
vault strips                                2.59    0.6%
spine east registers                        2.46    0.6%
allocator                                   0.73    0.2%
spine returns, scan, ring node, core reset  0.21    0.1%
all                                         403.94  100.0%
==========================================  ======  ======

The link units, each split four ways (mW):

==================  ========  ========  ========  ========
unit                link 0    link 1    link 2    link 3
==================  ========  ========  ========  ========
buffer (4 SRAMs)    23.93     23.80     24.01     23.94
receive             3.63      2.92      3.97      3.64
CRC check           1.95      1.60      1.61      1.73
read                1.67      1.66      1.56      1.57
all                 31.19     29.97     31.15     30.88
==================  ========  ========  ========  ========

Each lane's repeaters take 5.2 to 5.7 mW, its east register 0.61 to 0.62 mW and each vault strip
0.31 to 0.35 mW.

By cell group (mW; sign-off's own figures are clock 11.40, sequential 17.75 and combinational
37.67 mW, which the groups below match within 0.02 mW):

==============================  ======  ========  =========  =======  ========  ======
group                           cells   internal  switching  leakage  total     share
==============================  ======  ========  =========  =======  ========  ======
SRAM views (estimate)           16      92.285    1.149      2.062    95.497    58.8%
data buffers and delay cells    21,911  6.728     19.851     0.147    26.726    16.5%
registers and latches           11,090  15.269    2.409      0.074    17.752    10.9%
combinational                   33,285  4.220     6.630      0.073    10.924    6.7%
clock-tree buffers and muxes    1,297   5.468     5.516      0.043    11.027    6.8%
clock gates                     44      0.197     0.188      0.003    0.388     0.2%
all                             67,643  124.168   35.744     2.403    162.314   100.0%
==============================  ======  ========  =========  =======  ========  ======

Clock trees, with the registers they clock:

=======  =================  ======  ============  ==========  =============
clock    buffers and muxes  gates   power (mW)    registers   behind a gate
=======  =================  ======  ============  ==========  =============
CCLK     392                16      5.457         4,104       3,072
LCLK0-3  96 to 118          3 each  0.94 to 1.08  1,163 each  514 or 515
VCLK0-7  29 to 46           2 each  0.18 to 0.29  265 each    257
RCLK     72                 0       0.074         214         0
SCLK     90                 0       0.019         0           0
=======  =================  ======  ============  ==========  =============

SCLK's own buffers end at the clock muxes, so in the functional mode it clocks no register.

The spine
---------

Every lane is busy in 60.6% of the core cycles, and its destinations are spread evenly (between
10.8% and 15.3% of a lane's beats for each partition, 49.3 to 50.9% for ``u_pair0`` to
``u_pair3``). A data bit of the spine toggles 0.24 times a core cycle, 0.40 times a beat:

====  =================  ============  ==========  ====================  ===========
lane  lane_active duty   launch loads  east loads  data toggles a cycle  beats for
                         a cycle       a cycle     (west, east)          u_pair0-3
====  =================  ============  ==========  ====================  ===========
0     0.605              0.607         0.607       0.240, 0.240          50.9%
1     0.606              0.608         0.608       0.241, 0.241          49.6%
2     0.606              0.608         0.608       0.241, 0.241          49.3%
3     0.606              0.608         0.608       0.241, 0.241          49.6%
====  =================  ============  ==========  ====================  ===========

The launch register (``link_read``) loads each fresh header and body beat. A header that waits
for its grant stays there, which adds only 0.002 loads a cycle. Every launched beat, whatever its
destination, drives the whole west chain, which runs from the launch register to ``u_pair0`` to
``u_pair3`` and to the east registers as one net tree. The east register's gate is enabled by
``lane_active`` alone (``spine_lane.sv``), so the east registers load every beat (0.607 a cycle)
and every beat also runs the length of the east chain over ``u_pair4`` to ``u_pair7``.

The repeaters by segment (mW, all four lanes; the launch registers of links 0 and 1 sit over
``u_pair0``, those of links 2 and 3 over ``u_pair2``, and the east registers span x = 217 to
306 um around the die's middle):

================  ======  ======  ======  ======  ======  ======  ======  ======  ======
chain             over    over    over    over    over    over    over    over    all
                  pair 0  pair 1  pair 2  pair 3  pair 4  pair 5  pair 6  pair 7
================  ======  ======  ======  ======  ======  ======  ======  ======  ======
west (4 lanes)    2.05    3.66    3.31    2.15    0.14    0       0       0       11.32
east (4 lanes)    0       0       0       0.42    3.41    3.23    2.88    0.31    10.26
cells             1,774   2,041   1,769   2,254   3,015   1,480   1,431   230     13,994
================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The segments' figures here are internal and switching power only (21.59 mW); the repeaters'
leakage adds 0.14 mW.

If each beat drove only the part of the spine it is for, and the repeaters' power scaled with the
share of beats that pass them, the spine would save (estimate, TT):

- (a) only its half, with the east registers enabled by the east destination bits: the east chain
  and east registers for the west-bound half of the beats, 6.26 mW, and the spine inputs of
  partitions 4 to 7 for those beats, 0.80 mW; 7.05 mW in all;
- (b) only as far as its partition, which also needs the west chain held segment by segment:
  10.42 mW on the spine and 1.39 mW in the partitions' spine inputs; 11.81 mW in all.

The partitions' part takes 0.40 mW a partition for its spine inputs (the buffer trees behind its
``spine_*`` pins) and assumes each chain runs from ``u_pair0`` eastwards, which holds for links 0
and 1 only.

SRAM accesses
-------------

The SRAMs' typical views charge 1.345 pJ an edge at each clock pin and almost nothing at the
others, so an input buffer's power follows its clock edges. Its read clock gate is open in
91.3% of the core cycles, while the lane launches a beat in 60.6%: ``link_read`` reads the
waiting packet's first body beat again in every cycle until the grant (``buffer_ren`` holds while
``request_loaded``). The write clock is open in 91.2% of the link cycles, as often as the link
carries a beat. The vault queues are read in 17.4 to 17.9% of the vault cycles and written in
15.5 to 15.9% of the core cycles.

========================  ==========  ==========  ==========  ==========  ===============
SRAMs                     power (mW)  read loads  write       beats a     reads beyond
                                      a cycle     loads a     cycle       the beats (mW)
                                                  cycle
========================  ==========  ==========  ==========  ==========  ===============
each ``u_link*`` buffer   23.78 to    0.913 to    0.912 to    0.605 to    4.66 to 4.67
                          23.93       0.914       0.913       0.606
all four link buffers     95.50                                           18.67
``u_port0`` queue         5.38        0.179       0.159       -           -
``u_port1`` queue         5.26        0.174       0.155       -           -
========================  ==========  ==========  ==========  ==========  ===============

Registers clocked without new data
----------------------------------

A register's clocked cycles are the rising edges at its clock pin; the cycles with a new value
are its output's toggles. A load of an equal value shows no toggle, so for data registers the
idle share is an upper bound. The clock energy of a cycle is taken, for each register cell, from
the registers of that cell that change in under 1% of their cycles; "quiet" registers are the
ungated ones that change that seldom (mostly the ring counters' snapshot registers and, in the
workload, the error counts and the header bits that its packets keep constant).

=====================  =========  =======  ========  ========  ========  ========  ========
unit (top)             registers  behind   clocked   new Q     idle,     of it,    idle,
                                  a gate   cycles    cycles    ungated   quiet     gated
                                                               (mW)      (mW)      (mW)
=====================  =========  =======  ========  ========  ========  ========  ========
link receive (each)    1,062      514      82%       28%       0.53 to   0.25 to   0.22
                                                               0.57      0.27
link read (each)       681        512      81%       25%       0.28 to   0.06      0.45 to
                                                               0.29                0.46
allocator              272        0        100%      6.3%      0.455     0.066     0
spine lane (each)      268        256      62.5%     37.5%     0.02      0.002     0.18
vault strip (each)     264        256      32 to     34.5 to   0.012     0.006     0.07 to
                                           35%       34.8%                         0.08
link CRC check (each)  99         0        100%      44.6%     0.065 to  0.001     0
                                                               0.067
all of the top         11,090     7,186                        4.32      1.49      4.04
=====================  =========  =======  ========  ========  ========  ========  ========

In each partition 1,921 of 2,761 registers are behind a gate. The ungated ones spend 1.15 mW
(0.74 mW of it in quiet registers) in idle cycles, 0.34 mW in each port's write side and 0.22 mW
in each read side; the gated ones 0.36 mW.

Leakage by threshold
--------------------

Taken from each used cell's Liberty leakage at SS (0.63 V, 100 C as the SS headers state), TT
(0.7 V, 25 C) and FF (0.77 V, 0 C), in uW. The kit's cells give no ``cell_leakage_power``, so
the unconditional ``leakage_power`` value on VDD stands for it; sign-off weighs the state-dependent
values with the activity, which reads lower. The SRAMs have a typical view only, so their figure
is that view's at every corner and is an estimate.

=====================  ======  =======  =======  =======  ===========
xbar                   cells   SS       TT       FF       sign-off TT
=====================  ======  =======  =======  =======  ===========
RVT                    39,325  87.5     6.4      4.1      4.9
LVT                    8,310   144.3    14.9     8.1      9.2
SLVT                   19,992  3,113.5  514.4    331.3    326.2
SRAM views (estimate)  16      2,062.4  2,062.4  2,062.4  2,062.4
=====================  ======  =======  =======  =======  ===========

=====================  ======  =======  =======  =======  ===========
vault_pair             cells   SS       TT       FF       sign-off TT
=====================  ======  =======  =======  =======  ===========
RVT                    10,250  19.7     1.4      0.9      1.2
LVT                    4,873   76.8     8.0      4.3      4.3
SLVT                   6,215   657.7    108.5    69.8     77.0
SRAM views (estimate)  8       1,031.2  1,031.2  1,031.2  1,031.2
=====================  ======  =======  =======  =======  ===========

SLVT cells are 29.6% of the top's cells and 29.1% of the partition's, and carry 93% of the
logic's leakage at SS at the top and 87% in the partition.

The partition
-------------

By unit (mW), with the limits' adders the partition's 26.20 mW:

========================================  ======  =========  ========  =========  =======  ======
unit                                      cells   registers  internal  switching  leakage  total
========================================  ======  =========  ========  =========  =======  ======
port 0 queue                              260     0          4.845     0.021      0.516    5.382
port 1 queue                              260     0          4.719     0.020      0.516    5.255
port 0 write side                         7,865   1,028      1.040     0.521      0.028    1.590
port 1 write side                         8,038   1,028      1.047     0.536      0.033    1.615
CCLK tree                                 169     0          0.454     0.450      0.008    0.911
VCLK tree                                 61      0          0.276     0.240      0.003    0.519
port 0 read side                          1,182   275        0.345     0.092      0.001    0.438
port 1 read side                          1,175   275        0.339     0.091      0.001    0.431
spine inputs                              1,353   0          0.226     0.174      0.008    0.408
pins, resets, ring node, scan, RCLK tree  983     155        0.042     0.010      0.000    0.053
SRAM adders of the limits                                                                  9.600
all                                       21,346  2,761      13.333    2.156      1.114    26.203
========================================  ======  =========  ========  =========  =======  ======

By cell group (mW; sign-off's clock 1.44, sequential 2.25 and combinational 2.28 mW):

==============================  ======  ========  =========  =======  ======  ======
group                           cells   internal  switching  leakage  total   share
==============================  ======  ========  =========  =======  ======  ======
SRAM views (estimate)           8       9.564     0.042      1.031    10.637  64.1%
data buffers and delay cells    3,720   0.294     0.343      0.008    0.645   3.9%
registers and latches           2,761   2.057     0.171      0.019    2.247   13.5%
combinational                   14,615  0.684     0.905      0.045    1.633   9.8%
clock-tree buffers and muxes    230     0.701     0.673      0.010    1.384   8.3%
clock gates                     12      0.034     0.023      0.001    0.057   0.3%
all                             21,346  13.333    2.156      1.114    16.603  100.0%
==============================  ======  ========  =========  =======  ======  ======

The CCLK tree has 161 buffers and 8 gates (0.91 mW) and clocks 2,062 registers, 1,665 of them
behind a gate; the VCLK tree has 57 buffers and 4 gates (0.52 mW) for 553 registers, 256 behind a
gate; the RCLK tree 12 buffers (0.01 mW) for 146 registers.

Reading by instance names
-------------------------

A first reading of the top's instances table by name prefix gave the figures in the first
column. The names give the same sums; by connectivity some of them belong elsewhere:

==============================  ====================  ============================================
first reading                   by names, this run    by connectivity
==============================  ====================  ============================================
SRAM views 95.5 mW              95.50 mW              confirmed, 23.8 to 24.0 mW a link
``rebuffer*`` 21.2 mW, ~13,500  13,462 cells, 21.18   corrected: taken for the spine's repeaters,
                                mW (15.75 switching)  but only 8,916 of them (16.98 mW) are, and
                                                      4,546 (4.20 mW) serve other units, the most
                                                      link 2's receive side (1.41 mW). The spine's
                                                      repeaters are 13,994 cells and 21.73 mW,
                                                      also counting ``load_slew*`` (3.35 mW),
                                                      unnamed inverters (1.21 mW) and hold buffers
unnamed ``_NNNN_`` 8.8 mW       8.76 mW               confirmed; 1.21 mW of it on the spine, the
                                                      most in link 2's CRC check (1.18 mW)
``clkbuf_leaf*`` 7.0 mW         7.00 mW               confirmed; all ``clkbuf_*`` 10.27 mW, and
                                                      the clock trees with gates and muxes 11.42
                                                      mW
``load_slew*`` 3.5 mW           3.46 mW               confirmed; 3.35 mW on the spine
``remap*`` 2.2 mW               2.17 mW               confirmed; the most in link 3's CRC check
                                                      (0.54 mW)
spine lane registers 2.5 mW     2.47 mW               confirmed, 2.46 mW as units (their gates
                                                      count with CCLK)
each link receive ~1.9 mW       1.86 to 1.94 mW       corrected: with its logic and repeaters a
                                                      receive side takes 2.9 to 4.0 mW and its CRC
                                                      check 1.6 to 2.0 mW
each link read ~1.35 mW         1.34 to 1.39 mW       corrected: 1.56 to 1.67 mW with its logic,
                                                      without its two gates
==============================  ====================  ============================================

Where the power goes and what can be recovered
----------------------------------------------

More than half of the 403.9 mW is in the partitions, and 108.8 mW of the total (27%) is the
limits' SRAM adders, a figure the limits fix and no design change moves. Of what the views and
cells draw, the SRAMs lead: the sixteen input buffers take 95.5 mW and the 64 vault queues
85.1 mW, all of it estimated from typical views whose power is a fixed energy a clock edge. Next
are the spine's repeaters (21.7 mW, mostly switching), the link units' receive sides and CRC
checks (21.1 mW together), the registers (17.8 mW at the top, 18.0 mW in the partitions) and the
clock trees (11.4 mW at the top, 11.5 mW in the partitions). Leakage is 2.4 mW at the top at TT.

Ranked by the estimated saving at TT on this workload:

1. Read each input-buffer beat once: stop the read clock while a request waits and keep the
   first body beat in ``read_data``. The buffers are read in 91.3% of the core cycles and launch
   a beat in 60.6%; the repeated reads cost up to 18.7 mW (4.7 mW a link, on the typical view).
2. Hold the spine's data short of where it is not needed: 7.1 mW if each beat drives only its
   half (the east registers enabled by the east destination bits), 11.8 mW if it drives only as
   far as its partition.
3. Gate the registers that are clocked in every cycle and seldom change: at most 4.3 mW at the
   top and 9.2 mW in the eight partitions, of which 1.5 mW and 5.9 mW are in the quiet registers
   (counter snapshots and counts, and header bits that the workload keeps constant). The
   allocator's 272 registers alone spend 0.46 mW.
4. Leakage: the logic's SLVT cells leak 0.51 mW at the top at TT (3.1 mW at SS); at TT no
   threshold swap can recover more than that.

These estimates overlap little, since each touches a different group, but none has been built.

Power with no packets moving
----------------------------

The workload run holds no packet between the release of the resets (86.8 ns) and its first
traffic (136.8 ns), and the ``ring`` run none while its ring reads every counter after the first
drain (998.6 to 15,998.6 ns). Two pairs of sign-off power runs measured these windows on the
release layouts (runs vault_pair_12 and xbar_24), with configurations that include each level's
own and set only ``[power]``::

   signoff run signoff/vault_pair_idle.toml --only power -j 4 --out build/signoff/vault_pair_idle
   signoff run signoff/xbar_idle.toml --only power -j 4 --out build/signoff/xbar_idle
   signoff run signoff/vault_pair_idle_ring.toml --only power -j 4 --out build/signoff/vault_pair_idle_ring
   signoff run signoff/xbar_idle_ring.toml --only power -j 4 --out build/signoff/xbar_idle_ring

=====================================  ==================  ==================  ============================
runs                                   bench run           window              length
=====================================  ==================  ==================  ============================
``vault_pair_idle``, ``xbar_idle``     workload, seed 1    86.8 to 136.8 ns    50.0 ns, 70.5 core cycles
                                                                               (46.9 link, 62.5 vault and
                                                                               5 ring cycles)
``vault_pair_idle_ring``,              ring, seed 12       1,100 to 15,900 ns  14.8 us, 20,874 core cycles
``xbar_idle_ring``                                                             (1,480 ring cycles)
=====================================  ==================  ==================  ============================

Each ran the gate-level simulation of the whole bench run and passed with the window noted
(``activity is counted from 86.8 to 136.8 ns of the run's 5496.76``). The partition's runs took 6
and 11 minutes, the top's 8 and 9. The top's configurations count each partition at its own power
over the same window (12.904 and 12.906 mW), since the default is the partition's workload run.
The tables below come from ``scripts/power_breakdown.py`` on the workload window's folders.

No data net moves in the workload's window. The top's switching power is 2.545 mW, of which
2.535 mW is in the clock trees, and the registers load a new value in at most 0.4% of their
cycles (in the ring node and the links' receive sides). Every cycle is then alike, and the ring
run's 14.8 us give the same figures, so the 70 core cycles (and 5 ring cycles) that start 41 ps
after the resets' release are long enough.

=====================================  ==============  ==============  ===============  ===============
figure (mW, TT)                        top, workload   top, idle       partition,       partition, idle
                                                                       workload
=====================================  ==============  ==============  ===============  ===============
own logic (instances less SRAM views)  66.82           11.13           5.97             2.27
SRAM views (estimate)                  95.50           2.06            10.64            1.03
SRAM adders of the limits              32.00           32.00           9.60             9.60
eight partitions                       209.62          103.23
total (``power_mw``)                   403.94          148.42          26.20            12.90
=====================================  ==============  ==============  ===============  ===============

The ring run's window gives the same total, 148.42 mW: 13.17 mW in the top's instances (11.11 mW
of logic) and 12.906 mW a partition (2.28 mW of logic), within 0.02 mW of the short window at
every level.

The adders are a fixed figure a macro, whatever the SRAM does, so 108.8 mW of the idle 148.4 mW
is the limits' figure. Without them the crossbar draws 39.6 mW with no packets moving (13.19 mW in the
top's instances and 3.30 mW in each partition's), against 295.1 mW on the workload. Sign-off's
state-dependent leakage is 2.586 mW at the top and 1.147 mW in the partition, a little above the
workload's 2.403 and 1.114 mW.

By cell group (mW):

==============================  ======  =========
group                           top     partition
==============================  ======  =========
registers and latches           5.399   1.207
clock-tree buffers and muxes    5.266   0.962
clock gates                     0.068   0.020
SRAM views (leakage only)       2.062   1.031
data buffers and delay cells    0.257   0.013
combinational                   0.139   0.072
all                             13.192  3.304
==============================  ======  =========

Clock trees, buffers, muxes and gates (mW):

============  ==================  ===============
tree          idle                workload
============  ==================  ===============
CCLK (top)    1.92                5.46
LCLK0-3       0.55 to 0.65 each,  3.96 together
              2.38 together
VCLK0-7       0.08 to 0.15 each,  1.91 together
              0.94 together
RCLK (top)    0.07                0.07
SCLK          0.02                0.02
CCLK (pair)   0.59                0.91
VCLK (pair)   0.39                0.52
RCLK (pair)   0.01                0.01
============  ==================  ===============

The clock gates stay shut, so the gated subtrees are still: the top's trees draw 5.33 mW against
11.42 mW on the workload, the partition's 0.98 mW against 1.44 mW. What is left is the ungated
registers' clock pins: nearly all of the registers' 5.40 mW at the top (0.68 to 0.74 mW in each
link's receive side, 0.30 to 0.32 mW in each read side, 0.49 mW in the allocator and 0.12 mW in
each CRC check) and 1.19 mW in each partition (0.35 mW in each port's write side and 0.23 mW in
each read side). These registers and the trees that feed them hold most of the logic's idle power.

Figures for release 1.2's targets
---------------------------------

Release 1.2's power targets are judged against this run by ``make power-targets``
(``scripts/power_targets.py``), which holds the figures below as constants. Logic power is the
instances table's sum less the SRAM views, and leakage at SS is the Liberty rule of the previous
section summed over the logic's cells.

=======================================  ========  =========  ============================
figure                                   top       partition  release 1.2's bound
=======================================  ========  =========  ============================
logic power at TT, workload (mW)         66.817    5.966      top 20% lower, partition no
                                                              higher
logic leakage at SS (uW)                 3,345.26  754.17     25% lower at each level
=======================================  ========  =========  ============================

On release 1.1's own folders the check fails three of the four targets, as it must (a change of
0.0% on each), and passes the partition's logic power, which equals its bound.

What was not measured
---------------------

- Glitch power, since the activity comes from a simulation without cell delays.
- The SRAMs at SS and FF: their views are typical only, and every SRAM figure is an estimate.
- Each partition's own activity: all eight count with ``u_pair0``'s, although partitions 4 to 7
  are fed from the east registers.
- The savings above are estimates from this run's activity and placement; none of the changes was
  made or simulated.
