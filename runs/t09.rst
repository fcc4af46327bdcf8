t09: top on p11's views, stopped in detailed route
==================================================

t09 is t08's flow on the routed partition's views (p11), with the core's top edge moved back one margin from the north edge (``make final-top``, NUM_CORES=8).

The tree aligned the partitions' clock pins within 10 ps of their targets (124.5 to 138.5 ps against 133.4 ps at FF; two delay buffers went in front of u_part3). After repair, setup was +9.9 ps at SS and hold +12.6 / +12.0 ps at SS / FF. Global route had no overflow.

The port registers were 64.1 ps apart at SS and 45.9 ps at FF. The groups themselves were tight, but on branches of the tree that ended far apart::

   figure port_group stream slow mean 597.8 min 586.4 max 622.2 registers 69
   figure port_group strobe slow mean 534.5 min 534.5 max 534.5 registers 1
   figure port_group dac slow mean 507.1 min 504.0 max 515.0 registers 33

``flow/scripts/top_port_clocks.tcl`` now gives an early group a leaf of its own behind delay buffers until it is within 10 ps of the latest group. On t09's database that took three buffers each for the strobe and DAC groups, and the spread fell to 24.5 ps at SS and 24.1 ps at FF.

Detailed routing stopped on its first pass on the same two kinds of north-edge pin as in t08::

   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 119700 263340 ) ( 123690 265920 ).
   [ERROR DRT-0255] Maze Route cannot find path of net scan_in[3] in worker of routeBox ( 127680 263340 ) ( 131670 265920 ).

Each failing pin lay within 0.03 um of an edge of the global router's 0.57 um cells (clk at x = 123.66 um against the edge at 123.69 um, ``scan_in[3]`` at 128.27 um against 128.25 um, and in t08 ``scan_in[4]`` at 128.84 um against 128.82 um). The guides took each such pin from M7 to M6 inside the edge cell, where the via has no room. The north-edge pins now stand in the middles of the router's cells, one or two to a cell.

No detailed route, GDS or sign-off came from t09.
