t10: north pins in the router's cell middles, stopped in detailed route again
=============================================================================

t10 places the north-edge M7 pins in the middles of the global router's 0.57 um cells and aligns the port-register groups to the latest group with delay buffers (``make final-top``, NUM_CORES=10).

Detailed routing stopped on one pin this time::

   [ERROR DRT-0255] Maze Route cannot find path of net scan_out[1] in worker of routeBox ( 127680 263340 ) ( 131670 265920 ).

``scan_out[1]`` stood in the middle of its cell but between two M7 tracks, which run every 64 nm from x = 16 nm. Every north-edge pin was then moved onto its nearest track in a copy of t10's global-route database, and the first pass of detailed routing went through 40% without the error (it was stopped there). ``place_row`` now puts every pin on its layer's nearest track.

The port-register groups were now close to one another but not to the mean arrival of all the top's registers, which the port budgets and sign-off count from::

   figure latency_clk_slow mean 563.4 min 523.4 max 703.4 registers 4909
   figure port_group stream slow mean 675.3 min 644.8 max 703.4 registers 69
   figure port_group dac slow mean 684.8 min 677.3 max 691.3 registers 33

The stream registers, 110 ps after the mean, took strings of 16 hold buffers on the stream inputs (the minimum input delay is 0), and setup failed on them by up to 110 ps at SS. The groups now get leaves of their own fed from the tree at the registers' mean (t11, t12).
