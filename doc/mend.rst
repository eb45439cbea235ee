Release 1.4 mend
================

Release 1.4 keeps each word's valid bit beside its data in both delay lines,
when a COMMIT changes a delay of a subcarrier that stays on, and lays the mend
out as an ECO on the routed databases of release 1.3. The sources of releases
1.0 to 1.3 stay as they are, so the mend is a further pair of patches, applied
after release 1.3's to a copy of the sources, and ``make`` still rebuilds
every earlier release. Each 1.4 stage checks that its start database is
release 1.3's.

The rule that the mend meets is given in the Luanda-CPR interface document,
Requests that meet. Every word that leaves valid entered valid, with the old
or the new latency T_k = 4c + 14 + d_k, and a word that entered invalid never
leaves valid.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Mend
   * - ``fine_delay``
     - lane
     - The extra cycle of an odd delay is added behind the SRAM read
       (``odd_data``), and the SRAM stores the input words as they come. The
       pair-word is shifted every cycle, the older word in the low half, and
       the SRAM takes it in the write slot. Each pair-word's parity and its two valid bits are taken from the
       valid line with its read address, from the same delay, and travel
       beside the pair to the output (``read_valid``, ``read_odd``,
       ``pair_valid``, ``pair_odd``, ``odd_valid``). A word held for an odd
       pair that follows an even one has neither latency and never leaves
       valid.
   * - ``coarse_delay``
     - block
     - Each pair-word's two valid bits are taken from the valid line with its
       read address, from the same delay steps, and are merged with its data
       in phase order (``valid_a``, ``valid_b``).

With either delay held still, both lines give exactly the output of release
1.3. A change of a delay can now repeat or skip words at the switch, but
never pairs a valid bit with another word's data, so the valid words of the
BIST background and the stale SRAM content before a turn-on stay invalid as
well.

The patches are ``eco/1.4/01-rtl.patch`` (RTL) and ``eco/1.4/02-bench.patch``
(testbench and reference model). The ``delays`` run of the testbench checks
every valid word at the ports against the input words of the two latencies,
derotated as the model derotates a word at that output edge, through three
COMMITs that change the parity of every fine delay and 25 that switch COARSE
between 14 and 42. The run fails on release 1.3's RTL and passes on release
1.4's.

A COMMIT that changes COARSE and a fine delay at once is not mended. The
words that are inside the fine line at the switch have passed the coarse line
with the old c and leave with the new d_k, a latency of 4c_old + 14 + d_new,
which is neither setting's. Commit such changes in two accesses, or while the
subcarriers concerned are off.

Why an ECO on every layer
-------------------------

The fine line's SRAM now stores the input words as they come, so the write
data of its 256 pair-word bits and the output of its 128 data bits take new
gates, about 600 in each lane, where a spare group holds 13. As in release
1.3, the new cells take free sites, every released cell stays where it is but
for those that the timing repair resizes, and only the nets that the change
touches are routed again. The spares of release 1.2 stay unused.

Stages
------

You run the mend with ``make mend-lane-gds mend-top-gds THREADS=8``, which
needs the 1.3 databases built (``make fix-lane-gds fix-top-gds``). The stages
are those of release 1.3 (Release 1.3 fix, Stages),
in the folders ``cpr_lane_mend`` and ``cpr_top_mend``, with the targets named
``mend-`` in place of ``fix-`` and these differences:

- ``flow/mend_gone.py`` lists the registers of the routed 1.3 netlist that
  the changed netlist no longer holds (``gone.txt``).
- The cones stage names its cells and nets ``mend_``, since release 1.3's
  cells hold the ``fix_`` names.
- The patch stage is ``flow/mend_patch.tcl``, release 1.3's patch stage with
  three additions. It removes the gone registers (below), it hangs a new flop
  behind a released clock gate on a leaf of that gate's tree, and it keeps
  two free sites on either side of every new cell while it legalizes them.
- Both levels reuse released gates and root the new loads' buffers
  (``FIX_REUSE`` and ``FIX_ROOT_BUFFER``).
- The block's route takes its new gates and buffers placed again
  (``flow/mend_place.tcl``, target ``mend-top-place``). The patch stage starts
  each new cell at the middle of the pins on its nets, which weighs a net by
  its pin count, so the coarse line's valid tap followed its wide select nets
  away from the ``valid_line`` flops that feed it. The place stage moves each
  new gate and buffer to the middle of its nets, each net weighed as one, until
  the cells settle, then to the median of its nets' bounds, which is the point
  of least half-perimeter length, and legalizes them alone as the patch does.
  A new flop keeps the clock leaf that the patch chose and stays within 5 um
  in either axis of that leaf's buffer, which keeps its clock slew within
  the limit.
- The block's timing stage is ``flow/mend_eco.sh``, release 1.3's with its
  routes made by ``flow/mend_reroute.tcl`` in at most 30 passes. Where a
  route ends with violations, the nets that they name lose their wires and
  are routed again on the database that it left, since the router's later
  passes, about 5 minutes each on the block, left the same violations. The
  lane keeps ``flow/eco.sh``.
- The block's final stage starts from a last repair (``flow/mend_last.sh``,
  target ``mend-top-last``), after the electrical stage. Where a mode
  misses setup, slew or capacitance, each net over a limit takes a BUFx8
  repeater at the middle between its driver and its farthest load, which the
  electrical stage cannot do for a net with one load, and setup is repaired
  by threshold swaps and sizing in ``flow/mend_last.tcl``. That script judges
  each repair on the extracted wires read again, since the resizer's own
  slack reads better than the extracted wires give, and it
  leaves out pin swaps, which the timer reads far better than they route. It
  counts an instance as changed where it is new or where its cell or the net
  on any of its pins changed. A cell swapped to another threshold flavour of
  itself keeps its place, and its nets keep their wires; only the nets of
  resized, new and reconnected cells get new guides and are routed again, as
  in the timing stage, in at most two rounds. The stage fails unless every
  mode then meets setup, hold, slew and capacitance.
- ``flow/fix_frozen.py`` writes the frozen table of both levels after the
  final stage.

Removed registers
-----------------

The lane's fine line no longer holds ``valid_tap`` and ``valid_align[2:0]``,
and the block's coarse line no longer reads ``valid_line[255:253]``, whose
taps the four-step delay never reaches. The patch stage takes each such
register out of its scan chain, closing the chain over it through the hold
buffers on the way, removes it and sweeps its input cone. The patch may read
no pin of a removed register, and the stage stops if it does.

Frozen check and size
---------------------

Each level's sign-off configuration (``signoff/cpr_lane_mend.toml`` and
``signoff/cpr_top_mend.toml``) includes the same locked limits and keeps the
pins, their order, the outline and the placement of the routed 1.3 database.
Its exceptions, in ``signoff/cpr_lane_mend_frozen.toml`` and
``signoff/cpr_top_mend_frozen.toml``, are the removed cells and the released
cells that the timing repair resized and moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpr_lane``
     - ``cpr_top``
   * - Endpoints with a new function
     - 513
     - 1
   * - New gates, flops and buffers
     - 625, 7 and 78 (5 of them root buffers)
     - 238, 4 and 41 (5 of them root buffers)
   * - Released gates reused
     - none
     - 1
   * - Registers removed
     - 4
     - 3
   * - Cells removed in all
     - 1,081
     - 90
   * - Nets whose pins changed
     - 1,566
     - 469

The figures are those of run mend-1's patch stages. Sign-off's frozen check
then counted 771 cells added and 2,863 nets routed again in the lane, against
goals of 746 and 3,132 (``signoff/pending``), and 284 cells added and 984
nets routed again in the block (run mend-2), against goals of 297 and 1,032.
