==================================================
Caura-NWL network-listen engine: integration notes
==================================================

1 Block
=======

``nwl`` is one flat hard block with two clocks, one supply net pair and no level shifters.
Its ports are given in the interface specification (Caura-NWL network-listen engine:
interface). The top abuts the block on its north edge, where the interconnect block's
streams, the core clock and the core reset arrive in the interconnect block's pin order
with no routing channel between them. The ring and scan ports are on the west edge.

2 Clocks
========

The clocks are given in the next table.

==========  ==========  ==========  =================================================
Clock       func        shift       Notes
==========  ==========  ==========  =================================================
clk         1.0 GHz     100 MHz     core; every stream port is timed to it
ring_clk    50 MHz      100 MHz     configuration ring, asynchronous to ``clk``
==========  ==========  ==========  =================================================

The two clocks are unrelated in functional mode. Every crossing between them passes a
two-flop synchronizer or is held data qualified by one, and each is bounded by a maximum
delay of one core period in the block's constraints. The top needs no exception between
them beyond its own clock groups.

Port budgets count from the mean clock arrival at the block's registers: 450 ps for
``s_axis_fe_*``, 550 ps for the host streams and 8 ns for ``ring_*``, input and output.
The block's timing views are to be written at SS and FF with that latency included.

3 Reset
=======

``rst_n`` may be asserted and released at any time, asynchronously to ``clk``. It must stay
low for at least four ``clk`` cycles. The block synchronizes both edges, so its stream
handshakes change only on ``clk``; they go low from the third ``clk`` edge after ``rst_n``
falls and come back from the fourth edge after it rises. ``ring_rst_n`` is synchronous to
``ring_clk`` and must meet the ring's 8 ns input budget. Either reset can be applied alone;
the specification (section 16) gives what each leaves untouched.

4 Test
======

``scan_mode`` must be tied low in functional use. In test, it bypasses the core reset
synchronizer so that the tester drives the reset directly. ``scan_en`` shifts all 17
chains: chains 0 to 15 on ``clk`` and chain 16 on ``ring_clk``. The chains use scan flops
with an inverting output, so each chain inverts an odd or even number of times; the chain
lengths and inversions are written by the scan stitch stage to ``build/place/scan_chains.rpt``.

5 Power
=======

The block's supply pins ``VDD`` and ``VSS`` are M9 straps of the block's mesh. The static
drop of the block is held to its share of the 3% per rail in the specification, with the
chip's bumps as feed points on the M9 straps; the specification derives the points. The
memories' power figures are those of the specification (1.5 mW per capture bank, 0.6 mW per
other macro), because their views have no power model.

6 Views
=======

Every timing figure that involves a memory rests on the platform's fakeram views, which
have a typical corner only and carry a 10% derate in the block's constraints, so these
figures are estimates. The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
SDC by mode) for both revisions, ``nwl`` and ``nwl_eco``, follow the routed database, which
does not exist yet.
