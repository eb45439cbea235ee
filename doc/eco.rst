Release 1.1 ECO
===============

Release 1.1 adds the PHASE register (0x02C) and moves the TAP's IDCODE version
field from 1 to 2. The RTL of release 1.0 is frozen, so the change is made as
an ECO on the routed 1.0 top. ``make`` still rebuilds the 1.0 databases from the
frozen sources and scripts, and the ECO then patches a copy of the routed
``cpr_top``. The lanes do not change.

The 1.0 top has no spare cells, so this is an all-layer ECO: new cells are
placed in free rows and routed on every layer, while every released cell
stays where it is and every net that the change does not touch keeps its
wires. A metal-only ECO would have needed spare cells placed in release 1.0
for every new cell type, at least 71 spare scan flops and about 630 spare
gates near the APB register file and ``u_core_config``, with their inputs
tied, so that only the metal and via layers would change.

Stages
------

You run the ECO with ``make eco-gds THREADS=8``, which first builds what it
needs of release 1.0. Each stage restarts only when the content of its inputs
changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result in ``build/cpr_top_eco``
   * - ``eco-src``
     - ``flow/eco_functional.mk``
     - ``src/``: a copy of ``rtl``, ``tb``, ``model``, ``sim``, ``tests`` and
       ``designs`` with every patch in ``eco/`` applied in name order
   * - ``eco-synth``
     - ``flow/synth.tcl``, unchanged, run in the copy
     - ``synth.v``, the changed top resynthesized
   * - ``eco-cones``
     - ``flow/eco_cones.py``
     - ``cones.json`` and ``patch.json``: the endpoints whose function changed
       and the new cones that drive them
   * - ``eco-patch``
     - ``flow/eco_patch.tcl``
     - ``patch.odb``, ``scan_chains.tsv`` and ``frozen.toml``
   * - ``eco-route``
     - ``flow/eco.tcl`` (route step)
     - ``route.odb``, with only the changed nets routed again
   * - ``eco-timing``
     - ``flow/eco.sh``
     - ``eco.odb``, repaired only in a mode that misses
   * - ``eco-final``
     - ``flow/final.tcl``
     - ``final.odb``, netlists, SPEF and DEF, with fill placed again
   * - ``eco-gds``
     - ``flow/gds.py``
     - ``final.gds``

The patches are ``eco/01-rtl.patch`` (RTL), ``eco/02-bench.patch`` (testbench
and reference model) and ``eco/03-own-tests.patch`` (the reset simulation's
IDCODE and PHASE checks).

Finding the change
------------------

Gate and net names of two synthesis runs do not match, but register names
do. ``flow/eco_cones.py`` therefore simulates the released and the changed
synthesized netlist side by side. Every register output, macro output, clock
gate output and input port gets the same random value in both, and every
register input and output port whose value differs is an endpoint of the
change. Sixteen passes of 65,536 random vectors are run, because an address
decode matches only one vector in about 30,000. On the 1.1 change the list
stopped growing after the fourth pass. A function that agrees on every vector
is kept as released, and sign-off's ``equiv`` check proves the final netlist
against the resynthesized RTL.

The endpoints found are the 71 new registers (``phase_snapshot``,
``u_apb.phase`` and seven read-data registers that release 1.0 had merged or
tied), the 25 other read-data registers, ``apb_pslverr``, bits 28 and 29 of
the TAP's data register, and the seven read-data ports that were constant in
release 1.0.

Patching the database
---------------------

``flow/eco_patch.tcl`` works on a copy of the routed 1.0 ``final.odb``.

1. It takes out the fill, which the final stage places again.
2. It makes the new cones' 626 gates and the 71 new flops, which become SDFH
   scan flops. Inputs that the cones read from released registers and ports
   connect to those registers' outputs and to the outputs of the input port
   buffers. A port buffer's net, and a released net that gains four new loads
   or more, drives its new loads through a buffer of its own (15 in all),
   because the ECO's timing stage leaves port cells as they are and the new
   loads on ``apb_psel`` broke the slew limit in a first trial.
3. It moves each changed endpoint to its new cone. An output port keeps its
   port buffer, whose input takes the new cone.
4. It removes every cell of the old cones that is left without a load, up to
   the registers and ports. These 168 cells are the exceptions of the frozen
   check.
5. It places each new cell at the mean of the pins on its nets and legalizes
   the new cells alone, with every released cell locked.
6. It hangs each new flop on a leaf of its own free-running clock (``clk_core``
   or ``clk_apb``) within 40 um, or 30 um beyond the nearest leaf. A leaf is
   chosen so that its registers arrive near the clock's median at the slow
   corner, with 0.5 ps added per um of stub and 2 ps per new flop that the
   leaf has already taken.
7. It gives each new flop the scan enable net of the nearest released scan
   flop, four new flops a net at most, and stitches it into the chains in
   placement order (below).
8. It takes the wires off every net whose pins changed, for the route stage.

In all, the patch adds 714 cells (626 gates, 71 flops, two lockup latches and
15 buffers), removes 168 and changes the pins of 1,023 nets. The route stage
then routes those nets with every other wire kept, and the timing stage
repairs only a mode that misses.

Scan chains
-----------

Each new flop follows the nearest scan flop of its own clock whose chain has
taken fewer than 13 new flops, so every chain stays within 3% of the mean.
Chain 0 holds every APB flop of release 1.0, so it can take only 13 of the 39
new APB flops. The others start chains 11 and 12, after the lane's segment
and ahead of a new lockup latch into the core flops, which is how chain 0 is
built. Every chain still ends on a core flop. The ECO writes the new chain
description (``build/cpr_top_eco/scan_chains.tsv``), from which the STIL files
and the shift simulation are made.

Frozen check
------------

The ECO's sign-off configuration (``signoff/cpr_top_eco.toml``) includes the
same locked limits as ``cpr_top`` and keeps the pins, their order, the outline
and the placement of the routed 1.0 top. Its exceptions are the removed cells,
listed in ``signoff/cpr_top_eco_frozen.toml``, which the patch stage writes
and the rebuilt check holds equal to the committed copy. The fill that the
final stage places again is not a change to the check. The configuration's
goals bound the ECO's size: at most 750 cells added (the patch's 714 and 5%
for timing repair) and 1,500 nets rerouted (the 1,023 whose pins change, and
half as many again for neighbours whose wires the router moves). Sign-off's
``equiv`` check compares the ECO's netlist with the netlist synthesized from
the patched copy.
