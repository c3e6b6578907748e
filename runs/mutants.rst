Mutation check of the base testbench
====================================

The first mutation run stopped before any mutant was drawn, because the workload run failed on the RTL
as the check reads it (6,201 wrong beats, 1,090 cycles a tile instead of 1,282). The phases were right,
but wrap counts and mask flags were wrong, and the engines popped fewer pixels.

Cause. The engine set one lane's field of the link and wrap-count write masks with an indexed
part-select, ``link_write_mask[12 * lane +: 11] = '1``. The check writes the RTL back out as a signed
part-select with a negative base, and the simulator then clears the field for lanes 1 to 3, so link and
wrap-count writes of three lanes in four were lost. A standalone case showed the same values, and the
same reading with the part-select mapped to gates passed. The masks are now formed by a shift
(``48'h7ff << (12 * lane)``), which is the same function.

A second fault was the design's own. From a random power-up state the synchronized reset can already be
low, so no reset edge reaches the registers behind a closed clock gate, and the lanes, the CORDIC and
the PDV unit kept random values into the first tiles (7 of 40 random starts of reset_both). Their clock
gates are now open during reset, as the engines' already were. The testbench also judged the port
rules at the very first clock edge, before any reset could act, and now starts two host edges later.

Result on commit a8c5095 (base revision):

==========================  ========  ========  =========
Draw                        Caught    Bar       Survived
==========================  ========  ========  =========
all modules (30)            28        26        2
control logic (20)          18        14        2
==========================  ========  ========  =========

Survivors, each to get a better test:

* ``visited_flags``: the flags' reset removed. The load writes every flag before the unwrap reads it,
  so this may be invisible at the ports.
* ``unwrap_engine``, engine 3: the unload's visited flag of the pixel at odd x and odd y stuck at 1.
  The masks run's unreached island never falls in a tile of engine 3 at that position.
* ``sample_gearbox``: ``take_last`` stuck at 1 in the chunk counter, which only works when a pixel has
  more steps than lanes. With eight lanes the top-level testbench can't reach it. The front end's unit
  bench covers five, three and two lanes.
* ``unwrap_engine``, engine 0: ``beat_staged`` without its reset. A core reset while engine 0 holds a
  stalled unload beat would show it.

Final revision, same commit:

==========================  ========  ========  =========
Draw                        Caught    Bar       Survived
==========================  ========  ========  =========
all modules (30)            27        26        3
control logic (20)          17        14        3
==========================  ========  ========  =========

Besides the base revision's survivors (the visited flags' reset, the engine 3 unload flag, the gearbox
chunk counter and engine 0's staged beat), two lost resets in the PDV unit survive:
``window_pixel`` and ``in_last``. The reset runs return the configuration to the standard one, so no
PDV tile follows a reset from a random state in the testbench yet.
