Global route across the south macro row
=======================================

Run 8 took run 5's database with its trial tree through the flow's global route with the layer adjustments of
``flow/global_route_pre.tcl`` (met1 0.45, met2 0.35, met3 and met4 0.1). The router was still removing overflow in
its third round of 30 iterations after 30 minutes, and was stopped. The same routing, repeated in a session of its
own with three iterations and ``-allow_congestion``, gave the figures below in under three minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            210709        145833           69.21%             6 /  1 / 4868
   met2            230591        176192           76.41%             1 / 14 / 18413
   met3            247562        136603           55.18%             6 /  1 / 1434
   met4            159655         58992           36.95%             1 /  6 / 1706
   Total           848517        517620           61.00%            14 / 22 / 26421

Of the 19,125 vertical overflows, 16,312 lie on cells of the routing grid with no capacity at all, over the south
macro row between y 62 and 500 um. The SRAMs block met1, met2 and most of met4, so every vertical route from the
south channel to the band must pass one of the gaps beside the macros, about 220 um in all. Run 5 had placed
42% of the south channel and a similar share of the strip above the north staging macros with logic that talks
to the band, which asks for about 300 more tracks through the south row than the gaps hold. The band itself, at
56%, showed almost no overflow.

For run 10, ``flow/macro_place.tcl`` puts partial placement blockages of 20% over the south channel and the strip
above the north staging macros. The global placer then keeps only the pin and port 0 drivers there, and the
channel is left mostly for wiring. The band has to take the rest, so ``PLACE_DENSITY`` rises from 0.60 to 0.66.
This also removes far sinks that lengthened the clk_dsp tree (``clock_trunk.rst``).
