=============================
Run 002: first placed netlist
=============================

The first placement on the designed floorplan (commit ``68e2be8``: RTL ``aafd77a`` with the
first flow) reached detailed placement with ideal clocks and placement-estimated wires.

=======================  ==============
Figure                   Value
=======================  ==============
WNS at SS                -137.0 ps
TNS at SS                -14,881 ps
peak list loop slack     +104.0 ps
utilization              56.5%
placer overflow          0.099
scan chains              16 x 1,170 or 1,171 flops, ring chain 175
=======================  ==============

The failing paths fell into three groups: the bank channel registers of ``u_capture``
(-109 to -120 ps, about 20 levels from the sequencer state and then up to 300 um of wire
to the channel), datapath products and adder chains (FFT twiddles, CFO CORDIC, correlator
groups, SSS products, -83 to -150 ps), and the reset synchronizer output that forced the
stream handshakes through the reset tree (33 to 35 ps over). The loop slack held only
because synthesis builds the peak list 150 ps tighter than the clock; on one earlier RTL
version the same loop had +18 ps, through a lag compare built as a ripple of OA332 cells.

Fixes taken into the next run: bank writes registered in the central column before the
channel stage; a third reset register drives the reset tree while the synchronizer output
closes the handshakes through a few gates (specification 16.1).
