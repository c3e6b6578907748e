Timing closure of the base revision and the outline freeze
===========================================================

The first whole sign-off run (``first_signoff.rst``, commit 3e8d500) left slack, electrical and DRC open
on the base revision. The runs below took the flow from there to a base layout whose slack and
electrical checks pass in sign-off, and then froze the RTL and the outline. Each row of the table is a
full flow from synthesis to the extracted final database of the base revision, about three minutes on
eight threads.

===========================================  ==================  ===========  ========  ==============
Change                                       Extracted WNS (ns)  TNS (ns)     Hold      Utilization
===========================================  ==================  ===========  ========  ==============
first sign-off layout, flow's extraction     -0.537              -17.3        +0.17     59.4% routed
same layout, sign-off's parasitics           -1.285                                     
flow with sign-off's parasitics, reset       -1.546              -80.4        +0.08     60.3% routed
release registers, SRAM well clearance,
repair on the routed database
placement regions removed after placement    -0.311              -2.1         +0.10     60.2% routed
router's repair price 20% area per 1%        -0.038              -0.12        +0.11     60.5% routed
rows kept half a rail off the keep-out       -0.076              -0.24        +0.10     60.4% routed
(commit b73e442, RTL of 9a90446)
frozen RTL (commit ce67e0d), halos over the  -0.139                                     
SRAM corners
repair may swap pins and rebuild logic,      +0.019              0            +0.105    60.7% routed
router's high effort, routed repair in up to
three rounds (commit 11a044b)
===========================================  ==================  ===========  ========  ==============

Sign-off on the layout of commit b73e442 (``signoff run --only slack,electrical``): setup +0.070 ns, hold
+0.113 ns, and every electrical item passes. The flow's extraction read 0.15 ns worse than sign-off.

On the frozen RTL the extracted base missed by -0.139 ns and the final revision by -0.302 ns, and sign-off
read -0.013 and -0.045 ns. The repairs had been kept from swapping pins and rebuilding logic since the
first placements. Freed of that, with the router's high effort (more repair rounds, and rebuilt logic
placed again), and with the repair on the routed database run in up to three rounds at a 0.15 ns setup
margin, both revisions meet in the flow's own extraction. The rounds are needed because the nets that the
repair touches came out up to 0.25 ns worse once routed than its estimate.

=========  =================  ==========  ==========  ================  ==============  ================
Revision   Extracted WNS      TNS         Hold        Cells placed      Cells routed    Utilization
=========  =================  ==========  ==========  ================  ==============  ================
base       +0.019             0           +0.105      114,508           123,579         56.4% / 60.7%
final      +0.095             0           +0.031      128,379           134,006         65.2% / 69.0%
=========  =================  ==========  ==========  ================  ==============  ================

These are the flow of commit 11a044b on the RTL of commit ce67e0d, utilization placed and routed, with 0
router DRC markers, 0 antenna violations and no global-route overflow on either revision.

Flow against sign-off
---------------------

On the first sign-off layout the flow read -0.54 ns and sign-off -1.17 ns. Timing the flow's own
database with sign-off's SPEF gave -1.285 ns, so the difference was in the parasitics. Sign-off's SPEF
for the slow corner carries ``*C_UNIT 1.12 PF`` (0.88 for the fast corner), and it extracts with the
technology LEF's cut resistance of 20 ohm a via, which the flow's database did not hold. On the net out
of ``_110391_`` the flow's SPEF had 509 ohm and sign-off's 982 ohm. The flow now sets the cut
resistances before extraction, writes a SPEF for each corner with the corner's capacitance unit, and
gives its wire estimates the same via resistance and capacitance factors.

Buffers in the wrong region
---------------------------

With sign-off's parasitics the worst path was an SRAM read, engine 2's link memory to
``link_data[47]``, at -1.55 ns. Eight buffers stood on a net whose pin and register are 40 um apart in
band B, and four of them were at x 2,330, y 150, in band A:

::

   max_cap119303   sg13g2_buf_16   2345.3  185.2  band_a
   max_cap118536   sg13g2_buf_16   1691.5  752.2  band_b
   max_cap118291   sg13g2_buf_16   2353.4  200.3  band_a
   max_cap116358   sg13g2_buf_16   1704.0  733.3  band_b

Repair at global routing had put them in band A's group, and legalization then moved them inside that
region's box, up to 600 um from their net. The regions have done their work once the units are placed,
so detailed placement now removes them. The worst slack went from -1.546 to -0.311 ns.

Repair price
------------

Setup repair on the routed database stopped with -0.33 ns left and half the rows free:

::

   [INFO RSZ-9933] Room was not short (1016709 um^2 free, 54.6 % of the cells): further steps gained less
   than they cost (rows marked x). At this slack 1 % of the period is worth 1.1 % of area.

The router's own setting for that price is in the tool hook (``tools/README.rst``). At 20% of area for 1%
of the period, the extracted worst slack went to -0.038 ns for 0.3 points of utilization.

Resets
------

The recovery miss of -0.46 ns was the core reset synchronizer's net to about 20,000 reset pins. Each
core unit now takes the reset from a release register of its own (an RTL change, in the design review),
the four synchronizers sit in a region beside the reset pins, which moved to the south edge below the
east column, and the pins' one-period bound ends at the synchronizers. In the shift mode both resets are
held released, which removes the removal and hold misses on ``host_rst_n``. Recovery now has 0.6 ns in
hand.

SRAM wells
----------

The kit's deck found 88 NBL.c, 336 NBL.d and 346 NW.b1 errors: where engines 1 and 2's rows abut, and
where cells stood within 1 um of a macro's side in the channels. Every macro now keeps 5 um free of
cells on its three non-pin sides, and the back-to-back rows stand two cell rows apart. The gap comes out
of band B, so engine 3's row and the front end keep their place.

PDV area and the outline
------------------------

The final revision placed at 68.8% in the base's outline. The PDV unit was reworked with the same
function (a stream comparison of old and new over ten seeds found no differing bit): flops 3,846 to
2,606, area about 300,000 to 208,000 um2 by synthesis of the units, latency 77 to 71 cycles. The final
revision then placed at 64.9% by the floorplan check, and at 65.2% once placement's repair could rebuild
logic, against 56.4% for the base. The outline of 2,460 x 1,760 um was kept and frozen with the base at
its 57% start. With the RTL as frozen (commit 56f91de, whose PDV mask line is a packed vector) the
final revision places at 65.3%. Its figure stays open in ``signoff/pending``.

Placement density of both revisions in the frozen outline, by placement region (movable cell area
from the global placement log over the region's box, blockages included), with the frozen RTL and the
flow of commit 11a044b:

=================  ===========  ==============  ==============
Region             Box (mm2)    Base            Final
=================  ===========  ==============  ==============
band A             0.713        60.3%           60.3%
band B             0.695        61.3%           62.4%
front end          1.333        49.0%           67.9%
east column, north 0.367        29.3%           29.2%
east column, mid   0.041        72.1%           72.0%
=================  ===========  ==============  ==============

The east column's north part includes the keep-out, which holds no cells. The map below is the final
revision's placement density in 40 um bins (red is dense). Global routing of both revisions has no
overflow on any gcell edge.

.. image:: final_density.png
   :width: 600

Not run or open
---------------

The flow's numbers above are from its own extraction. The whole sign-off runs of both revisions on the
frozen RTL are in ``second_signoff.rst``.
