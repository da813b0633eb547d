Run 25: the post-route repair with the dense spot's nets kept out
==================================================================

Run 25 is run 24 (``runs/route_run22.rst``) with ``LTEM_PR_KEEP_OUT_NETS = 1``: besides the cells standing in the
band's dense spot (x 700 to 1,200 um, y 500 to 700 um), the hook now keeps every net that was routed through the
spot out of the reroute. It started from run 19's global-route database in a scratch build, on 14 threads, with the
flow files of this commit.

What changed in the hook
------------------------

Run 24's reroute put 92% of its violations in the spot although no cell there had changed: the nets of changes
outside the spot crossed it. These steps were added to ``flow/post_route.tcl``:

- Before the repair, every signal net whose routed wire enters the box is listed, segment by segment from the
  routed database (``::ltem_pr_box_nets``).
- Those nets are marked don't-touch for the repair, like the reset nets, so that no buffer goes on them. Their
  drivers may still be resized.
- The take-back step (``::ltem_pr_keep_out``) also takes a change back when one of the cell's nets is on that list
  or has pins on both sides of the box, and repeats until nothing more is taken back.
- Each diode round (``::ltem_pr_antenna_round``) copies the wires of the listed nets, runs ``repair_antennas``,
  removes the diodes put on listed nets or standing in the box, and lays the copies back on the listed nets that it
  unrouted.

A first form of run 25 let the repair buffer the listed nets and took those buffers back. A buffer put with
``insert_buffer -net`` leaves the old name on its output side, and removing it merged the two halves under the new
name without the old wire; that form gave such nets their old name back and laid a copy of the old wire on them
while the incremental global route was open. Its session crashed (signal 11) in ``global_route -end_incremental``,
right after four wires were laid back, an hour into the stage; a separate session on the same database had passed
the same step. It was replaced by the don't-touch marking above, which leaves no listed net without its wire, and
the copies are made and laid back only inside the diode rounds, where no incremental global route is open.

Probes on run 19's routed database
----------------------------------

In separate sessions on run 19's routed database (the first detailed route of run 19's global route, one thread;
flow SDC, the hook's extraction of run 24 read back):

- 7,230 signal nets are routed through the box.
- The take-back step, with the net rule, took 93 cells back to their master (34 of them for a net rather than for
  their place) and removed 14 buffers in two passes; 116 cells were left changed and 237 nets unrouted (run 24:
  59 cells, 5 buffers, 159 changed, 340 nets). Four listed nets had lost their wire through a removed buffer and got
  it back.
- With run 19's extracted parasitics read again over every net after the take-back, 547 pins at the slow corner
  are over the slew limit and 9 over the capacitance limit (1,019 and 16 before the repair). 303 of those slew pins
  are on nets through the box. The other 251 lie on 19 nets that repair buffered, for which the old parasitics of
  the whole net stand in for the driver's half; that figure is therefore pessimistic, and the routed figure is below.
- ``repair_antennas`` on the routed database (one round, ratio margin 10) put 492 diodes on 158 violations and
  unrouted 173 nets, 58 of them routed through the box. Marking the box's nets special made ``check_antennas`` skip
  them (78 nets left of 127) but ``repair_antennas`` then crashed; giving them another signal type changed nothing.
  Copying their wires before the round and laying the copies back after it (with the diodes on them removed) left
  49 antenna nets, all routed through the box, and the laid-back wires matched the originals point for point and
  via for via on all 7,230 nets.
