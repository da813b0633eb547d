Room at the dense spot: attempts on run 15's floorplan
======================================================

Run 15 left every router violation in one spot of the band's south half (``runs/route_run15.rst``). The cell
coverage below is counted in sliding 180 x 100 um windows (20 um steps, taps, fill and decaps left out), and in
60 um tiles of row area where named. Each attempt ran in a scratch copy of the build from run 15's floorplan
(``make cts`` or ``make route`` with 7 threads); none of the scratch builds is committed.

Where the area is
-----------------

Run 15's database after global route holds 678,836 um2 of cells in 1,107,819 um2 of rows (61%). The band carries
nearly all of it; the strips along the north and south edges stand at 13 to 20% in 100 um tiles, and the band's west
half at 55 to 65%, against 70 to 81% in its south and east parts after the tree. Global placement reports a
minimum feasible density of 0.68 (``GPL-0302``: the cells' area, with 66,228 um2 of pin-density allowance, over the
free area), and the timing-driven passes raise its target to 0.716.

In run 15's tree-step database the densest window (x 960, y 560 um) reaches 87.8%, with 2,162 um2 of clock gate
copies (``sdlclkp_4``, 12% of the window) and 520 um2 of hold buffers. In one 60 um tile of that spot
(x 960-1020, y 600-660 um) 59 scan flops (1,846 um2) and 21 gate copies (473 um2) stand with the register file's
logic. The 96 gate copies of the window drive 2.8 registers each on average (41 drive two, 12 one): the registers of
one enable lie spread over the band, and the copies split them into groups of at most eight within 40 um.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - A, B
     - ``PLACE_DENSITY`` 0.55 and 0.50 instead of 0.66
     - no effect: the placer raised both to its minimum of 0.68 (``GPL-0302``), and the placed database was byte
       for byte run 15's (sha1 ``f49cfade...``)
   * - C
     - gate copies of up to 16 sinks instead of 8
     - 876 instead of 962 copies on clk_dsp; the densest window 85.6%; clk_dsp insertion 3.968 ns against 3.845 ns
       (placement parasitics, ``scripts/clock_insertion.sh``): rejected
   * - Y
     - routability-driven global placement with ``-routability_max_density 0.80``
     - the placer reverted to its first routability iteration with no inflation (``GPL-0089``, ``GPL-1012``
       inflation 0.00): the same placement as before; stopped
   * - tiles
     - less met1 and met2 (0.5 and 0.4) for through routes in the 22 tiles of 60 um over 80% coverage
       (``set_global_routing_region_adjustment``)
     - the first global route reported 14.2 million tracks of resource against 0.98 million without the
       adjustment, 903 overflows against 76 and 8.6% more wire; taken out before the detailed route
   * - Z
     - the leaf gates copied before global placement, on the positions of the placement without pins, so that
       the placer makes room for the copies
     - 877 copies before placement, and the tree step still had to copy 789 more, since the final placement spread
       the groups again; 390 hold endpoints (381 buffers) at the tree step against 121; the densest window 88.2%
       against 85.0%; clk_dsp 4.157 ns: rejected
   * - F
     - one free site to the right of every cell whose 60 um neighbourhood has over 75% of its rows covered, at the
       tree step's legalization and at every legalization of the global-route stage (the padded set only grows)
     - at the tree step 11,135 cells padded; in the spot's window (x 900 to 1,100 um, y 520 to 660 um) 710 of
       2,237 neighbouring pairs abut, against 1,382 of 2,260 without; at global route the diodes took the gaps, the
       padded set grew to 23,330 cells, and legalization then moved cells by up to 439 um (186,094 um in all):
       -27.4 ns of setup slack entering the setup repair after the diodes. Stopped
   * - G (run 17b)
     - the padding of F at the tree step's legalization only (commit ``4e683c4``)
     - after the tree 710 of 2,237 pairs abut and the densest window stands at 86.8% (88.1% in run 17); after
       global route 1,433 of 2,401 abut (run 17: 1,601 of 2,378) and the densest window is 91.4% (90.8%), since the
       slew buffers, hold buffers and diodes of that stage go into the gaps. The detailed router did worse than on
       run 17: 671 violations after its 16th iteration against 241, and 76,129 in the first against 73,918
   * - H (run 19)
     - leaf clock gate copies over groups up to 80 um across instead of 40 (``flow/clock_trunk.tcl``), on run 15's
       placement; the cover of each window was measured at the placement, the tree step and global route
     - the placement leaves the window at x 900, y 520 um at 71%; the tree step took it to 84.3% with 40 um (gate
       copies 9.7 points, hold buffers 2.1) and to 80.0% with 80 um (gates 4.2, hold buffers 3.7); after global
       route 82.1% against 87.0%, and 85.5% against 91.1% at x 960, y 560 um. Gate cells 1,168 against 1,595; hold
       buffers at the tree step 503 against 260. The detailed route reached 0 violations at its 22nd iteration
       (``runs/route_run19.rst``); clock slew at tt rose to 196 ps against 150 ps

Attempts F and G counted abutting pairs with a script in a scratch folder (cells sorted by row inside the window,
fill and decap left out), which is not committed. Neither attempt lowers the cover: padding only moves the gaps, and
the global-route stage adds about 5 points of cover to the spot whatever the tree step left there.
