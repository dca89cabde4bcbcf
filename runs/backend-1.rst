Scan chains and clock tree on the first placement
=================================================

``flow/scan.tcl`` and ``flow/cts.tcl`` ran on the first placement
(``place-1``, RTL de5daf1, flow 1f8da83). Routing was not started, because
setup was still 388 ps short after placement, and the route stage refuses to
start detailed routing more than 50 ps from timing.

Scan
----

Lines from ``scan.rpt``::

   chain  0 clk   1725 flops    2631 um
   chain  3 clk   1726 flops    3026 um
   chain 16 pclk    58 flops      76 um
   clk chains 1725 to 1726 flops, spread 0.1%

The 16 chains on ``clk`` are within 0.1% of each other in length, against the
specification's 10%. ``scripts/scan_shift.sh`` shifted a 64-bit pattern
through every chain of the stitched netlist and all 17 passed, with the
inversion of each chain found by flushing zeros and ones first.

A first stitch drove every ``scan_out`` bit from one net: after synthesis the
constant outputs (``scan_out[16:0]`` and ``trv_res_data[42:34]``) share one
tie net, and the first version of the script reconnected that net. Each
``scan_out`` now gets its own net and buffer.

Clock tree
----------

Lines from ``cts_clock.rpt``, at SS with the 5% derates, before repair::

   clk   360.4   542.8 latency   182.4 skew
   pclk  129.3   165.0 latency    35.7 skew

The tree builder added 141 delay buffers to balance the clock gates, and
flops behind deep gated branches still arrive up to 60 ps early. Setup after
the tree and before repair was -512 ps (TNS -632 ns). Repair after the tree
was stopped when a new placement replaced this one, so hold after the tree is
not known.

Not run: routing, finishing, the views and the sign-off command on a routed
database. On a 9,000-cell trial database the same scripts routed (three
detailed-routing passes, 12,123 then 1,285 then 503 violations), filled the
rows and wrote the GDS, both SPEF files, both Liberty views and the LEF.
