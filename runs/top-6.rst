=================================================
top-6: the top's new clock tree stage, on trial
=================================================

Run top-6 builds the top again from synthesis on the lane of run lane-7, with
the changes that the sign-off run of top-5 called for:

- ``flow/cts_top.tcl`` buffers each ``scan_out`` port, delays the top of
  ``clk_apb``'s tree to clk_core's mean register arrival, and splits slow clock
  leaves by two-means on distance (commit d196048);
- the ECO stage repairs each mode in a session of its own (commit c694d74),
  and only a mode that misses (commit e5a54de);
- the flow times the registers behind clock gates whose test enable is held,
  as sign-off does (commit fb19907);
- the scan data false path outside shift leaves the two scan crossings timed
  (commit 29b9732).

Trial of the clock tree stage
-----------------------------

A first pass, with the SDC of commit edb8cf8, ran the top from its scan
netlist to the clock tree stage. Every new step of the stage ran::

   cts: 14 scan outputs buffered at their ports
   cts: clk_apb registers at 246.6 ps, clk_core registers at 424.4 ps
   cts: built slow clk_apb skew 37.5 ps (145 registers from 425.8 to 463.3 ps, mean 427.0 ps)
   cts: clknet_3_4__leaf_u_estimator_lo.u_cordic.gclk_iterate split, 89.7 ps at its slowest clock pin, 4 of 5 sinks moved
   cts: clknet_3_5__leaf_u_estimator_lo.u_cordic.gclk_iterate split, 96.5 ps at its slowest clock pin, 5 of 7 sinks moved
   cts: split pass 2, 0 clock nets split
   cts: built slow clk_core flat skew 144.0 ps (top and lane registers from 386.1 to 530.1 ps)
   cts: built fast clk_core flat skew 102.0 ps (top and lane registers from 232.3 to 334.3 ps)
   timing cts_repair: setup WNS -25.5 TNS -179.6 (slow), hold WNS 5.0 TNS 0.0 (fast)

``clk_apb``'s registers now arrive with clk_core's (427.0 ps against
424.4 ps at the slow corner), which is what shift's configuration crossings
needed. The flat ``clk_core`` skew grew from 105.8 ps (run top-4) to 144.0 ps
at the slow corner: the latest registers, at 530 ps, are read to be those
behind the new split buffers of the CORDIC's gated clock, which add a buffer's
delay to the sinks that they take. The skew target of 100 ps is therefore
further off than in run top-4; the split must balance its buffer, or the
leaf's driver be sized instead, and that is open.

The stage then did not end: after its last tree report it ran for over two
hours in OpenSTA naming timing tags (``sta::Tag::to_string``, sorting the
pins of one exception), and was stopped. The SDC's per-clock false path of
commit edb8cf8 named its clock with ``-from``, so every path of ``clk_core``
carried it in its tags, with its 8,061 pins. Commit 29b9732 names end pins
only and leaves the two crossing SI pins out; on the placed top it reads in
5.4 s and leaves out exactly ``apb_prdata[24]_reg/SI`` (after a lane's scan
output) and ``u_coarse.out_a[7]_reg/SI`` (after the domain lockup).

The rebuild
-----------

The rebuild with all the commits above ran from synthesis through scan,
floorplan, grid, placement (setup WNS -946.2 ps before repair) and stitching
(8,200 flops in 32 chains, one domain lockup latch), and was stopped in its
repair stage so that the continuous integration run could have the machine
before the session's work landed. This run therefore has no clock tree from
the committed SDC, no routed top, no GDS and no sign-off run.

Status: not finished.
