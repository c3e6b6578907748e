Power analysis of final_eco1
============================

This record breaks down the 117.8 mW of the production level, the final revision with ECO 1. Every figure
comes from the release 1.1 sign-off run of final_eco1 (commit d90c65e), unless a row says it is our own
estimate. We used the power step's per-instance table, the activity that it put on each pin, the macro
Liberty files it read, and the routed netlist and DEF (``build/final_eco1/6_final.v`` and ``6_final.def``)
of the same layout. The power is at the typical corner (1.20 V, 25 C) over the workload run's window from
75,704 to 144,044 ns (10,252 core cycles). We ran

::

   python3 flow/power_breakdown.py build/signoff/puu_final_eco1 build/final_eco1/6_final.v \
       build/final_eco1/6_final.def build/power_analysis/final_eco1.txt --released build/final/6_final.v

which took 30 s on one core and wrote ``build/power_analysis/final_eco1.txt``. The tables below are
taken from that file. Nothing was rebuilt and no sign-off step was run again.

The window is not a steady state for the whole block. It is the output side's steady window, eight tiles
at 1,282 cycles a tile, but the bench has sent its last input beat by then. ``s_axis_tvalid`` is high for
the first 0.496 of the window and makes one transition in it. Engine 0 loads 1,024 pixels in the window
(``load_count[0]`` toggles 1,024 times), so the input carries four tiles, not eight. The front end
therefore works about half the window (lane gates open 0.397 of the cycles, where 0.8 would be
expected at one pixel in 1.25 cycles), and the engines drain one after the other (gates open 1.000,
0.600, 0.699 and 0.799). Under sustained traffic the front end and engines 1 to 3 will draw more than
shown here. Every saving below is given for this window.

How the cells were split
------------------------

Cells are classed as the power step does it: a macro, a clock cell (every output on a clock net, found by
tracing from ``core_clk`` and ``host_clk`` through buffers, inverters and the gates' CLK to GCLK arc), a
register, or logic. With this rule our sums equal the sign-off figures to the microwatt.

========================  ===========  =============  ==========
Kind (mW)                 report.json  instances.tsv  difference
========================  ===========  =============  ==========
internal                       91.293         91.293      +0.000
switching                      26.491         26.491      +0.000
leakage                         0.030          0.030      +0.000
clock network                  26.432         26.432      +0.000
sequential                     60.841         60.841      +0.000
combinational                  14.592         14.592      +0.000
macro                          15.950         15.950      +0.000
total                         117.814        117.814      +0.000
========================  ===========  =============  ==========

Registers, clock gates, macros and their tie cells go to the unit in their RTL name. A logic cell without
a unit in its name (synthesis's ``_NNN_`` cells, repair, hold, port and ECO buffers) goes to the unit that
owns most of the endpoints its output reaches. The walk follows logic forward and stops at a register or
clock gate (any pin but the clock), a macro input pin or an output port (``m_axis_*`` counts for the host
stream, ``s_axis_tready`` for ingest). A cell that reaches no endpoint of a known unit takes the majority
unit of its drivers. Of 115,835 such cells, 115,809 were placed by reach and 26 by driver, and none was
left over. A clock buffer's power is shared among the registers, macros and gates below it, in equal
parts per sink, and each share goes to the sink's unit. A clock gate cell counts with its own unit.

Power by unit
-------------

=========================  =========  ======  ===========  ======  ==========  ======  =======
Unit                       Registers  mW      Logic cells  mW      Clock tree  SRAM    Total
=========================  =========  ======  ===========  ======  ==========  ======  =======
ingest and gearbox              1450   9.406         6819   1.476       3.592   0.000   14.475
lane 0                           218   0.668         2785   0.175       0.226   0.000    1.069
lane 1                           218   0.884         2916   0.555       0.431   0.000    1.871
lane 2                           218   0.859         2785   0.570       0.231   0.000    1.661
lane 3                           218   0.902         2799   0.553       0.398   0.000    1.852
lane 4                           218   0.880         2784   0.552       0.315   0.000    1.748
lane 5                           218   0.040         2746   0.000       0.031   0.000    0.072
lane 6                           218   0.040         2785   0.001       0.032   0.000    0.072
lane 7                           218   0.039         2769   0.001       0.045   0.000    0.085
(lanes 0 to 7)                  1744   4.312        22369   2.408       1.709   0.000    8.429
lane sum                         400   2.948         4717   0.746       1.085   0.000    4.780
CORDIC                          1052   4.284         4712   1.033       1.089   0.000    6.406
quality and PDV                 2262   1.613        13004   0.288       0.736   0.000    2.637
dispatch                         128   0.783          535   0.046       0.324   0.000    1.152
engine 0                        1884  10.441        14696   2.405       4.890   6.895   24.630
engine 1                        1884   6.678        15181   1.516       3.032   2.138   13.364
engine 2                        1884   7.703        14667   1.655       3.552   2.912   15.821
engine 3                        1884   8.678        15068   1.890       4.042   4.005   18.615
output mux                       138   0.931          727   0.233       0.351   0.000    1.516
FIFO                            1100   2.475         3578   0.594       1.369   0.000    4.439
host stream                       69   0.420         1335   0.302       0.506   0.000    1.228
reset logic                       27   0.169           21   0.000       0.098   0.000    0.266
rest                               0   0.000            0   0.000       0.057   0.000    0.057
total                                 60.841               14.592      26.432  15.950  117.814
=========================  =========  ======  ===========  ======  ==========  ======  =======

The lanes' subtotal is not added into the total. The PDV unit, which is part of quality and PDV, draws
0.215 mW (2,047 registers, 10,839 logic cells), because the workload ranks by modulation. Lane 0 draws less
than lanes 1 to 4 because the sine weight of step 0 is zero, so its sine products do not toggle. Engine 0
draws most because its gate is open in every cycle of the window.

Clock gates
-----------

Open share is the gate's GCLK transitions over its CLK transitions. GATE duty is the share of time that
the enable pin is high. The two agree on every gate, as they must when the enable changes only between
clock edges. Buffers and registers are those below the gate, and the ungated rows hold everything that
no gate covers (the trunk of each tree also drives the gates).

=====================================  =========  ======  =======  =====  =====  =====  =====  ==========  =========
Clock gate                             Registers  mW      Buffers  mW     SRAMs  mW     Gate   Open share  GATE duty
=====================================  =========  ======  =======  =====  =====  =====  =====  ==========  =========
``gen_engine[0].u_engine``                  1884  10.441      346  4.794      3  6.895  0.007       1.000      0.999
``gen_engine[1].u_engine``                  1884   6.678      345  2.981      3  2.138  0.006       0.600      0.600
``gen_engine[2].u_engine``                  1884   7.703      360  3.512      3  2.912  0.007       0.699      0.699
``gen_engine[3].u_engine``                  1884   8.678      356  3.969      3  4.005  0.007       0.799      0.799
``u_fifo`` (write side)                     1056   2.238      216  1.109      0  0.000  0.008       0.399      0.399
lane 0                                       215   0.653       39  0.197      0  0.000  0.004       0.397      0.397
lane 1                                       215   0.868       48  0.375      0  0.000  0.004       0.397      0.397
lane 2                                       215   0.845       40  0.202      0  0.000  0.004       0.397      0.397
lane 3                                       215   0.887       55  0.354      0  0.000  0.004       0.397      0.397
lane 4                                       215   0.866       48  0.285      0  0.000  0.004       0.397      0.397
lane 5                                       215   0.020       48  0.000      0  0.000  0.002       0.000      0.000
lane 6                                       215   0.020       50  0.000      0  0.000  0.002       0.000      0.000
lane 7                                       215   0.019       53  0.000      0  0.000  0.002       0.000      0.000
``u_cordic``                                1035   4.200      186  0.970      0  0.000  0.004       0.399      0.399
``u_pdv_quality``                           2045   0.050      364  0.000      0  0.000  0.002       0.000      0.000
``core_clk``, ungated                       2419  16.139      509  6.959      0  0.000      -           1          -
``host_clk``, ungated                         95   0.536       51  0.655      0  0.000      -           1          -
=====================================  =========  ======  =======  =====  =====  =====  =====  ==========  =========

The gates work as the plan intends: lanes 5 to 7 and the PDV unit are shut for the whole window, and each
busy lane, the CORDIC and the FIFO write side open only for valid data. Most clock power sits on registers
that are clocked through an open gate or on the ungated tree while they hold their value (see below).

SRAMs
-----

Duties and toggles are per core cycle. The macros' enables are driven from each engine's gated clock and
are low while that clock is stopped, so a duty counts accesses per core cycle.

==========================  ======  =====  =====  =====  =====  ===========  ============  ===========  ============
Macro                       mW      Clock  MEN    REN    WEN    MEN toggles  ADDR toggles  DIN toggles  Per-access
==========================  ======  =====  =====  =====  =====  ===========  ============  ===========  ============
engine 0 link                2.023  1.000  0.549  0.299  0.249        0.476         0.241        0.141         3.511
engine 0 phase               1.560  1.000  0.435  0.385  0.050        0.566         0.144        0.025         3.343
engine 0 quality and wrap    3.312  1.000  0.635  0.385  0.249        0.421         0.250        0.091         5.241
engine 1 link                0.606  0.600  0.349  0.199  0.150        0.287         0.160        0.083         2.218
engine 1 phase               0.525  0.600  0.294  0.244  0.050        0.332         0.111        0.021         2.290
engine 1 quality and wrap    1.008  0.600  0.394  0.244  0.150        0.259         0.165        0.091         3.240
engine 2 link                0.873  0.699  0.395  0.224  0.171        0.339         0.178        0.128         2.516
engine 2 phase               0.704  0.699  0.328  0.278  0.050        0.390         0.117        0.023         2.544
engine 2 quality and wrap    1.335  0.699  0.449  0.278  0.171        0.304         0.184        0.063         3.696
engine 3 link                1.160  0.799  0.445  0.249  0.196        0.377         0.197        0.119         2.836
engine 3 phase               0.952  0.799  0.367  0.317  0.050        0.443         0.127        0.024         2.839
engine 3 quality and wrap    1.893  0.799  0.513  0.317  0.196        0.330         0.205        0.085         4.225
total                       15.950                                                                          38.499
==========================  ======  =====  =====  =====  =====  ===========  ============  ===========  ============

The last column is our own estimate, in mW: REN duty times the read energy plus WEN duty times the write
energy, at 150 MHz. The energies are the A_CLK rise powers in the run's typical macro Liberty files, 49.634
pJ a read and 63.437 pJ a write for the 256x64 macro and 37.82 and 48.443 pJ for the 256x48. It comes to
38.5 mW against the sign-off figure of 15.95 mW. Two things give the difference. The power step weighs each
``when`` condition of the clock pin (for example ``A_MEN & !A_WEN & A_REN``) by the product of the pins'
duties, as if MEN, WEN and REN were independent, but WEN and REN each imply MEN and exclude one another. It
also counts A_CLK edges of the gated clock against duties taken over the whole window. On engine 0, whose
clock never stops, only the first applies, and the estimate is 12.1 mW against 6.9 mW. Per-pin duties
cannot tell us more than this, so the estimate rests on the typical-only SRAM model and is not a
sign-off figure. If it holds, the level draws about 140 mW on this window.

Cells by origin
---------------

Areas are the LEF sizes of the masters in the DEF, which match the netlist cell for cell. The last two
columns count the cells that the released final netlist does not have, which are the ones ECO 1 added
(1,349 with the 48 new registers).

=======================  =====  ========  ======  ===============  ======
Origin                   Cells  Area um2  mW      Added by ECO 1   mW
=======================  =====  ========  ======  ===============  ======
clock tree (clkbuf)       3065     50805  26.136                0   0.000
rebuffer                  9162     74120   2.663              603   0.242
fanout                    4739     39100   1.299               25   0.058
load_slew                 4038     43255   0.836                6   0.001
max_cap                   2313     17518   0.255               12   0.004
max_length                  55       432   0.070                0   0.000
remap                     2381     24687   0.222                0   0.000
hold                      1686     14827   0.204              155   0.017
port buffers               222      3241   0.252                0   0.000
useful skew                 30       272   0.091                0   0.000
ECO clock buffers           17       265   0.097               17   0.097
ECO taps                   173      1256   0.128              173   0.128
ECO logic                  310      2727   0.100              310   0.100
synthesis (_NNN_)        90758    841199   8.601                0   0.000
RTL names                17527   2053987  76.859               48   0.287
=======================  =====  ========  ======  ===============  ======

RTL names cover registers, clock gates, macros and tie cells. Repair and hold buffers together draw
5.5 mW, and the whole ECO adds 0.93 mW.

Registers clocked while they hold
---------------------------------

Registers are grouped by RTL name with the index removed and the engines and lanes folded. Clocked is
the register's clock edges over its clock's. Q is Q transitions per clock edge received, the group's
average and its busiest bit. Saving is the group's internal power plus its share of the clock tree, times
one less the busiest bit's Q rate. It assumes the group's clock runs only in the cycles where its busiest
bit changes. The gate's own power and the enable logic are not subtracted. Enable says whether synthesis
found a load enable (``$_DFFE_``) or not (``$_DFF_``), and gate names the clock gate already in front.

============================================  =====  ======  ======  =======  ======  ======  ======  ======  ======
Group                                         Count  mW      Clock   Clocked  Q avg   Q max   Saving  Enable  Gate
============================================  =====  ======  ======  =======  ======  ======  ======  ======  ======
``u_engine.u_visited_flags.flags``             4096  16.878   8.006    0.774  0.0003  0.0004  24.868  yes     engine
``u_ingest.bank_config``                        586   3.791   1.445    1.000  0.0000  0.0000   5.236  yes     none
``u_engine.u_bucket_heads.head``                704   3.429   1.427    0.774  0.0045  0.0402   4.654  no      engine
``u_fifo.storage``                             1056   2.238   1.180    0.399  0.0190  0.0425   3.258  yes     FIFO
``u_engine.u_push_queue.entry_next``            352   1.446   0.704    0.774  0.0076  0.0137   2.115  yes     engine
``u_gearbox.samples``                           256   1.560   0.640    1.000  0.0584  0.0663   2.018  yes     none
``u_ingest.buffer_data``                        256   1.532   0.616    1.000  0.0583  0.0663   1.982  yes     none
``u_engine.u_push_queue.entry_pixel``           320   1.286   0.690    0.774  0.0086  0.0142   1.941  yes     engine
``u_engine.unload_data``                        256   1.315   0.586    0.774  0.0463  0.1053   1.572  yes     engine
``u_engine.u_push_queue.entry_wrap``            256   1.040   0.530    0.774  0.0060  0.0145   1.544  yes     engine
``u_engine.phase_data``                         256   1.645   0.533    0.774  0.1421  0.2113   1.443  yes     engine
``u_engine.quality_data``                       240   1.259   0.622    0.774  0.0940  0.1727   1.432  yes     engine
``u_engine.link_data``                          192   0.924   0.434    0.774  0.0730  0.1528   1.118  yes     engine
``u_ingest.beat_data``                          128   0.874   0.313    1.000  0.1228  0.1346   0.982  yes     none
``u_gearbox.chunk_samples``                     128   1.026   0.331    1.000  0.1831  0.2066   0.967  yes     none
``u_engine.pair_phase``                         128   0.613   0.289    0.774  0.0308  0.0580   0.844  yes     engine
``u_cordic.x``                                  302   1.274   0.307    0.399  0.4001  0.5191   0.714  no      CORDIC
``u_cordic.y``                                  270   1.233   0.273    0.399  0.4975  0.5729   0.594  no      CORDIC
``u_output_mux.spare_word``                      66   0.428   0.162    1.000  0.0000  0.0000   0.590  yes     none
``u_lane_sum.group_cosine``                      72   0.542   0.197    1.000  0.1627  0.2039   0.557  yes     none
============================================  =====  ======  ======  =======  ======  ======  ======  ======  ======

The script lists 259 groups and prints the first 40. The visited flags stand out. They are 4,096
registers on the engines' gated clocks, each changes about twice a tile, and they draw 24.9 mW with
their leaves. A single gate for all 1,024 flags of an engine would gain nothing, because a flag word is
written in nearly every load and pop cycle, so the saving depends on how finely the array is split. The
bucket heads have no enable in the RTL (``head <= after_second`` in every cycle), although their bits
change in at most 4% of the clocks. The configuration banks and the spare words of the output mux and
dispatch sit on the ungated tree and hold in every cycle of the window.

Unused SRAM reads and idle operands
-----------------------------------

We went through the slots of ``unwrap_engine.sv``. The Wh and Wv reads in S1 and S2 are issued only when
that neighbour will be pushed (``push_h1_next``, ``push_v1``), and load, unload and the queue drains use
all the data they access. One access is wasted. In S0 the link memory reads next[p] before S1 finds out
whether p's link write is still in the push queue. When it is, ``pop_next`` takes ``link_hit_next_held``
and the read data is never used. ``link_hit_held`` is set in S1 and held through the pop, so its duty over
four gives the pops with a hit:

========  ====  ==================  ==========  ===============
Engine    Pops  Pops with link hit  Link reads  Unused reads mW
========  ====  ==================  ==========  ===============
engine 0  2047                 609        3069            0.337
engine 1  1024                 273        2044            0.151
engine 2  1278                 379        2300            0.210
engine 3  1533                 458        2556            0.253
========  ====  ==================  ==========  ===============

That is about 30% of the pops and 0.95 mW at the Liberty's read energy. The power step's own accounting
(see SRAMs) gives less. The W0 reads of the phase and quality memories in S0 are also wasted when the
pop pushes no neighbour, but whether a pop pushes is known only in S1, and per-pin duties give no
joint figure, so we could not count those pops.

We found no operand toggling into idle logic worth a saving. Lanes 5 to 7 (above the five steps) and the
PDV unit stay behind closed gates:

===============================  =========  =====  ===========  =====  ========  ==========
Module                           Registers  mW     Logic cells  mW     Clock mW  D toggling
===============================  =========  =====  ===========  =====  ========  ==========
``gen_lane[5].u_lane``                 218  0.040         2740  0.000     0.031          16
``gen_lane[6].u_lane``                 218  0.040         2782  0.001     0.032          16
``gen_lane[7].u_lane``                 218  0.039         2762  0.001     0.045          16
``u_pdv_quality``                     2046  0.057        10839  0.037     0.111          27
===============================  =========  =====  ===========  =====  ========  ==========

Their product registers hold zero, so the lane sum adds nothing that toggles for them. Every lane's
products are summed at five steps, and lane 0's sine product is zero by its weight.

Logic toggling into registers that hold
---------------------------------------

This table lists the logic cells whose output toggles in at least 2% of the core cycles while every
register they reach has fewer than 0.02 Q transitions per clock edge, by the group they feed.

================================  =====  =====  =========================
Group fed                         Cells  mW     Output toggles per cycle
================================  =====  =====  =========================
``u_visited_flags.flags``          1923  0.899                      0.101
``u_push_queue.entry_wrap``        1916  0.454                      0.134
``u_push_queue.entry_next``        1266  0.300                      0.060
``u_bucket_heads.head``             411  0.210                      0.129
``u_push_queue.entry_pixel``        251  0.055                      0.062
``gen_lane.u_lane.sine_high``        99  0.040                      0.151
``u_fifo.storage``                  124  0.038                      0.054
``u_ingest.bank_config``             78  0.033                      0.121
================================  =====  =====  =========================

In all, 6,728 cells over 69 groups draw 2.20 mW this way, most of it in the engines' write-select
logic for the flags, the push queue and the heads. Each of them recomputes the next value of every
entry in every cycle.

Where power can be saved
------------------------

All figures are for this window. Groups share neither registers nor buffers, so they can be added.

=====  ==================================================================  ===========  =================================
Rank   Item                                                                Saving, mW   Evidence
=====  ==================================================================  ===========  =================================
1      visited flags clocked in every engine cycle                         up to 24.9   Q 0.0004 a clock, 8.0 mW of leaves
2      push queue entries (next, pixel, wrap) on every engine clock        5.6          Q at most 0.015 a clock
3      configuration banks on the ungated tree                             5.2          Q 0 in the window
4      bucket heads without an enable                                      4.7          ``$_DFF_``, Q at most 0.04
5      engine read data and unload registers                               5.6          phase, quality, link and unload data
6      FIFO storage, all 16 entries on the one write gate                  3.3          Q at most 0.04 a write-clock edge
7      ingest and gearbox buffers on the ungated tree                      5.9          Q at most 0.21, input idle half the window
8      logic toggling into holding registers                               2.2          table above
9      S0 link reads replaced by a pending push                            0.95         ``link_hit_held`` in 30% of pops
10     spare words of the output mux and dispatch                          0.93         Q 0 in the window
=====  ==================================================================  ===========  =================================

Items 1 to 7 are clock power, which the power step counts, while item 9 rests on the Liberty's read energy.
Items 7 and 10 will shrink under sustained input, and items 1 to 6 will grow with the engines' busy share.
No gate's own power, area or timing has been subtracted.

Not checked
-----------

* The saving figures are estimates from pin activity. No changed design was built or run.
* The SRAM estimate of 38.5 mW rests on the typical-only macro model and our reading of how the power step
  weighs ``when`` conditions. The power step was not run again to confirm it.
* The window is steady at the output only. Sustained throughput at the input was not simulated, and no
  other workload, mode or corner was analysed.
* Pops that push no neighbour, and so waste their W0 reads, could not be counted from per-pin duties.
* Clock buffer power is shared by sink count, not by the capacitance of each branch.
* Only final_eco1 was analysed, not base, final or base_eco1.
