Arranmore-ACQ integration notes
===============================

The block is delivered as one hard macro, ``acq_top``, with its GDS, LEF abstract, slow and fast Liberty
timing models, gate netlist, SPEF and SDC. This page tells the chip team how to place, connect and time it.
The pins and registers are defined in the interface specification, and the design itself in the block
specification.

Placement
---------

The outline is a 3:2 rectangle with its long edges north and south. Pins are grouped by interface, so the
block should be placed with its west edge toward the digital front end and its east edge toward the
tracking demodulator and the gimbal controller.

========= ======================================================= ==================
edge      pins                                                    layer
========= ======================================================= ==================
west      ``fe_*``                                                Metal3
east      ``dm_*``, ``gc_*``                                      Metal3
north     ``apb_*``, ``pclk``, ``presetn``                        Metal2
south     ``clk``, ``rst_n``, ``scan_*``, ``test_mode``           Metal2
========= ======================================================= ==================

Signals use Metal1 to Metal5 inside the block. TopMetal1 carries the block's grid and TopMetal2 is free
for the chip. The front-end budget of 4.75 ns each way assumes the cross-die route from the receiver
inputs, so the west pins should face that route with no detour.

Power
-----

The supply pins (``VDD``, ``VSS``) are the vertical TopMetal1 straps of the block grid. The chip grid
must land on every strap from TopMetal2. The block's static IR drop is held to its share of the 3% limit
per rail, with the feed points placed where the chip grid crosses the straps. Drops of the two levels
add, so the chip grid must keep its own share below the rest.

Clocks and resets
-----------------

``clk`` (137 MHz) enters at the middle of the south edge and ``pclk`` (50 MHz) on the north edge. They
are asynchronous to each other. Inside the block the SRAM clock pins are on a branch of their own that
arrives about 0.5 ns before the flops, to cover the SRAMs' input hold. The Liberty model already
contains this, so the chip only balances ``clk`` to the block pin.

``rst_n`` and ``presetn`` are asserted asynchronously and released through synchronizers inside the
block. Either can be asserted alone. ``fe_valid`` must stay low for 8 ``clk`` cycles after ``rst_n``
rises, because the sample numbering restarts there.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers.

=================== ======================= ==============================
interface           clock                   input and output delay
=================== ======================= ==============================
``fe_*``            ``clk``                 4.75 ns
``dm_*``            ``clk``                 2.9 ns
``gc_*``            ``clk``                 3.65 ns
``apb_*``           ``pclk``                8 ns
=================== ======================= ==============================

Every input goes straight into a flop and every output comes straight from a flop. The timing models
were written from an SDC without driving cells, so the chip's own drivers and loads apply.

Test
----

Full scan uses nine chains, eight on ``clk`` and one on ``pclk`` (``scan_in[8]``, ``scan_out[8]``).
Chains never mix clocks, so no lockup latches are needed. Shift runs at 20 MHz on both clock pins with
``test_mode`` and ``scan_en`` high. In ``test_mode`` the reset synchronizers pass the reset pins straight
through, so the tester controls both resets. The SRAMs have their BIST ports tied off.
