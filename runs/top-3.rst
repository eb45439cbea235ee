===============================
top-3: scan and the top's tree
===============================

The top was rebuilt on the routed lane's views, with its 32 scan segments
stitched after placement and its own clock tree.

Scan
----

The first stitch put a top segment ahead of each lane, as the plan had it.
Sign-off's equivalence check then failed on the lanes' inputs::

   fail macros: 32 of 2844 macro inputs differ from the synthesised netlist:
        u_lane3/scan_in[0], u_lane3/scan_in[1], ...

The RTL ties the lanes' scan inputs, and a chain that reaches them through a
lockup latch rewires them. Chain c now enters lane c/8 straight from
``scan_in[c]``, as the RTL wires it, and continues from the lane's lockup
latch into top segment c, whose last flop drives ``scan_out[c]``. Review row
S7 records the change. The TAP's 38 flops on TCK stay out of the chains. The
top's 8,200 scan flops form 32 segments of 256 and 257 flops with one lockup
latch where a segment changes from ``clk_apb`` to ``clk_core``, and the 32
chains are 523 to 525 flops long. The shift simulation passed all 32 chains on
the stitched netlist.

Repair
------

The scan inputs to the far lanes are 300 to 400 um long, and setup repair
removed their repeaters, leaving 995 ps of slew at ``u_lane3/scan_in`` and
-91.9 ps of setup. The lane's pins carry no slew limit in its views, so the
top's SDC now sets the cells' 320 ps on every pin, repair moves each port
buffer next to its port, and ``repair_design`` runs again after setup repair
with a 170 um wire limit. The placed top then read -13.1 ps.

Clock tree
----------

``flow/cts_top.tcl`` moves the five root gates and their enable flops to the
clock port, splits the root behind one buffer, buffers each lane's and the
coarse line's branch, and brings each lane's pin to the top's register mean
less the middle of its view's latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - Setup WNS, TNS (SS)
     - -101.6 ps, -4,526 ps
     - -60.4 ps, -714 ps
   * - Hold WNS (FF)
     - -56.6 ps
     - +4.8 ps
   * - clk_core skew, top registers (SS, FF)
     - 88.8 ps, 75.0 ps
     - 88.8 ps, 75.0 ps
   * - clk_core skew with the lanes' registers (SS, FF)
     - 91.9 ps, 75.0 ps
     - 91.9 ps, 75.0 ps
   * - clk_apb and tck skew (SS)
     - 7.8 ps, 7.5 ps
     - 7.8 ps, 7.5 ps

The worst setup paths after the tree run from the CIC's integrators to its
first comb, where about 50 ps of skew lies between the free and the gated
registers, and from ``scan_in`` into the far lanes in functional mode.

Routing
-------

Global routing had no overflow and read -102.6 ps before its repair. Hold
repair with global-route wires took about 30 minutes at one thread and added
3,612 buffers with the functional constraints and 325 with the BIST mode's.
It left setup at -246.6 ps on a few endpoints. Detailed routing finished with
no violations, and the final stage reads, with extracted wires::

   timing final: setup WNS -159.3 TNS -383.3 (slow), hold WNS -14.2 TNS -51.1 (fast)
   final: 57289 cells, cell area 8085.3 um2, taps 203.2 um2, macros 54902.0 um2,
          core 95658.8 um2, utilization 66.1%, 143099 fill cells

The worst setup path is ``scan_in[24]`` into ``u_lane3/scan_in`` in the
functional mode, where the hold buffers stand, and the worst hold path is
``sym_in_data[511]`` into ``u_coarse.in_data[511]_reg`` against the input's
minimum delay of 0. The GDS merged with 664,662 vias and the lanes' own GDS.
No sign-off run has been made on the top yet, and no ECO stage exists.

Sign-off without DRC
--------------------

``signoff run signoff/cpr_top.toml`` was then run on this top with every
check but drc and lvs (a second run covered crossings and structure once the
entries below were in). Equivalence with the RTL and the synthesised netlist,
placement, macros, grid, routing, antenna, power, ir, corners, sdc,
constrained and exceptions passed, and so did the bench. The top's own IR
check passed, which settles the estimate of run top-2. The rest failed::

   OPEN  structure   fail constant_output: apb_prdata[11], apb_prdata[15], ...
                     fail unread_input: apb_paddr[0], apb_paddr[1], apb_pwdata[11], ...
   OPEN  crossings   fail unlisted/func: 260 crossings with no [[crossing]] entry
   OPEN  electrical  fail slew/func/SS: 19 pins over; worst u_lane3/scan_in[0] 0.8797 ns
   OPEN  slack       fail setup/func/SS: -0.14079 ns, scan_in[24] to u_lane3/scan_in[0]
                     fail hold/func/FF: -0.02451 ns, sym_in_data[511] to u_coarse.in_data[511]_reg/D
                     fail hold/shift/SS: -0.19416 ns, request_reg/QN to
                          u_core_config.u_request_sync.sync_meta_reg_reg/D; 139 endpoints
   OPEN  clocks      fail port_skew/func/SS/clk_core: 0.068775 ns (at most 0.044444),
                          u_coarse.in_data[501]_reg/CLK; 23 of 593 port registers over
                     fail slew/func/TT: 88.557 ps (at most 60),
                          u_estimator_lo.u_cordic.angle[13]_reg/CLK; 15 of 8277 pins over

The fixes that followed:

- The reserved register bits are listed under ``[[allow]]`` and the
  crossings under ``[[crossing]]`` in ``signoff/cpr_top.toml``: two-flop
  synchronizers for the handshake and BIST levels, the held configuration,
  status and BIST result qualified by them, the resets, the TAP's
  asynchronous TRST, and the reset bypass in capture.
- The scan input to lane 3 ran 300 um without a repeater, because setup
  repair in the routing stage had taken them off. ``flow/route.tcl`` now
  runs ``repair_design`` again after setup repair. ``scan_in`` is no longer
  timed for setup outside shift: its only loads are scan data pins, which
  the floorplan check's new ``scan_inputs`` item proves and which no register
  selects while ``scan_en`` is low.
- The shift-mode hold misses are functional crossings timed synchronously in
  shift, where ``clk_apb`` and ``clk_core`` share one source. The flow had
  repaired hold only with the functional and BIST constraints. The new ECO
  stage (``flow/eco.tcl``) repairs every mode on the extracted wires.
- ``flow/cts_top.tcl`` now brings the input registers near their mean
  arrival, whole leaves first, splits clock nets whose slowest clock pin reads
  over 75 ps at the slow corner, and hangs each SRAM within 40 um of its
  buffer.
- Each chain's last flop now drives ``scan_out`` through an AND gate with
  ``scan_en``, so that the port reads 0 outside shift, as the RTL ties it.
  The four-state reset simulation had found ``scan_out`` unknown after reset.

The standby power ratio was measured on this top's final netlists for the
first time and read 13.5% (``scripts/standby_power.sh``). The 40% of run
top-2 came from the placed top, whose unbuffered clock nets gave the pilot
path's flops about 150 uW each.
