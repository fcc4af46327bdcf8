t11: port-register groups on their own leaves, stopped after the tree
=====================================================================

t11 gave each port-register group a BUFx12 leaf of its own, fed from the tap whose arrival suits the mean of the top's registers. The taps and their arrivals came from the partitions' attachment, which runs before the SDC is read again, and there the tree read 48 ps earlier than afterwards::

   Partition clock: top registers on clk 4909, mean arrival 266.0 ps, ...
   Port registers stream: 69 on a leaf from clk_port_feeder (tap at 0.0 ps) and 8 delay buffers, mean 217.9 ps against the registers' 314.0 ps
   Port registers dac: 33 on a leaf from clk_regs (tap at 85.7 ps) and 8 delay buffers, mean 229.4 ps against the registers' 314.0 ps

Each group's second attempt overshot to the clock port's buffer, and the repair that followed started at -277 ps. The run was stopped. The taps are now measured again after the SDC is read, and the port is never a group's tap. Replayed on t10's database in the same order as the flow, the groups then stood within 20.0 ps of the registers' mean at FF and 16.8 ps at SS.
