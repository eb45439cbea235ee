=======================
Luanda-CPR scan checks
=======================

Two scripts check the stitched chains: a balance check on the chain
descriptions and a shift simulation on the netlists. The chains, the chain
description files and the shift protocol are described in the Luanda-CPR
production test document (sections Scan chains and Test modes), and these
checks follow them.


Chain balance
=============

``scripts/chain_balance.py`` reads the block's chain description
(``build/cpr_top_eco/scan_chains.tsv``, which the release 1.1 ECO writes) and
``build/cpr_lane/scan_chains.tsv``, or the files given with ``--top`` and
``--lane``, and prints, for each of the 32 chains, its top flops, its lane
segment, that segment's flops, the shift length and the deviation from the
mean. It fails when any chain is more than 3% from the
mean length of the 32.

It also fails on a description that it cannot read in full. That covers a
missing file, a wrong first or header line, a line without six fields, an
unknown kind or clock, a flop that is not an SDFH or a lockup that is not a
DLL latch, a gap in the positions, a chain with no rows, a lane segment that
does not end on a lockup latch, and a top chain that does not start with its
one ``lane`` row and end on a flop, or whose lane row is not ``u_lane`` c / 8,
segment c mod 8.

With ``--table FILE`` and ``--level``, the script writes each chain's shift
length and polarity for the shift simulation and judges no balance.


Shift simulation
================

``scripts/shift_sim.sh`` simulates shift mode on the netlists with Icarus
Verilog and checks every chain::

   scripts/shift_sim.sh                         # both levels, final netlists
   scripts/shift_sim.sh --stage stitch cpr_lane
   scripts/shift_sim.sh --bad                   # the failing cases

For ``cpr_lane`` it simulates ``build/cpr_lane/STAGE.v`` alone. For
``cpr_top`` it simulates the block's netlist in ``TOP_DIR`` (by default
``build/cpr_top_eco``, the release 1.1 ECO) with ``build/cpr_lane/STAGE.v``
in the four lanes. STAGE is ``final`` unless you
give ``--stage``. The SRAMs come from the model in ``sim/``, and the cells
from the RVT models of the PDK, to which the LVT and SLVT cells are mapped.

The test setup, the shift timing and the chains come from the level's STIL
file (Luanda-CPR production test, Test protocol file), which is
``build/stil/LEVEL.stil`` for the final netlists, or the file in the folder
``STIL_DIR``. Run ``make stil`` first. For another stage the script writes a
STIL file of that stage's netlists into its own folder.
``tests/shift_sim/stil_reader.py`` reads the file and fails unless its header
carries the SHA-256 of every netlist that is simulated. It hands the
testbench these tables:

* the ScanLength and ScanInversion of each chain
* every vector of ``test_setup`` and of ``load_unload`` ahead of its shift,
  with the period of its waveform table and the rise time of its clock pulse
* the shift period, the strobe time of ``scan_out`` and the rise time of the
  shift clocks

The testbench drives ``trst_n``, ``tck``, ``tap_tms``, ``tap_tdi`` and
``scan_en`` of the top, or ``test_mode`` and ``scan_en`` of the lane, from
those vectors. It holds the reset ports high and every other input at 0, and
the reader fails when the STIL setup gives any of them another value or
pulses a shift clock. For the top, the testbench follows the TAP controller
at each ``tck`` edge and logs the instruction that the setup loads.
``clk_core`` and ``clk_apb`` are one clock with the STIL shift timing (5 ns,
strobe at 2 ns, rising edge at 2.5 ns).

The testbench then shifts an independent 31-bit LFSR sequence into every
``scan_in`` for the longest chain plus 128 cycles. Each bit is applied at the
start of a shift vector, while the clock is low, and ``scan_out`` is sampled
at the strobe time. For each chain the testbench finds the first lag at
which 64 bits of the sequence appear at ``scan_out``, in either polarity,
and checks every later bit at that lag. A chain passes when that lag and
polarity equal both the STIL file's ScanLength and ScanInversion and the
description's shift length and flop parity, and no later bit differs.
Unknown values never match, so a chain that is cut or was never loaded
reports that the sequence was not found. Every chain gets a line like this
one::

   shift: chain 3 expected 268 non-inverting, measured 268 non-inverting, PASS

A chain whose STIL length or polarity differs from the description gets a
line of its own::

   shift: chain 3 STIL length 267 inverting differs from the description

The script fails on a failing chain, a missing netlist, description, STIL
file or cell model, a STIL file that the reader refuses, a compile error, a
time-out (``SIM_TIMEOUT``, 1200 s by default) and a run that does not report
a pass for every chain. Its files go to ``build/shift_sim``, or to the
folder in ``SHIFT_BUILD``.

Flop and latch outputs are given a 10 ps delay in a copy of the PDK's
sequential models under the build folder. Every other cell has zero delay,
and without it a flop whose clock passes many more buffers than its
neighbour's takes the neighbour's new bit on the same edge (40 buffers are
enough in Icarus).

The lane takes about 1 minute and the top about 5 minutes, one thread each.


Failing cases
=============

``scripts/shift_sim.sh --bad`` damages copies of the real descriptions and
netlists as each ``tests/cases/shift_sim_*.case`` file states, runs the
check that the case names, and passes only when that check fails with every
line of the case's ``.expect`` file. A case that cannot be set up, a compile
error or a time-out counts as a failure of the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Must report
   * - ``shift_sim_short_description``
     - one flop of lane segment 3 left out of the description
     - chain 3 measured one cycle longer, in the other polarity
   * - ``shift_sim_cut_scan_input``
     - SI of the flop at position 10 of lane segment 5 tied to 0 in the
       netlist
     - chain 5, sequence not found
   * - ``shift_sim_unbalanced_chain``
     - 30 flops of top segment 7, after its lane, left out of the description
     - chain 7 outside 3% of the mean
   * - ``shift_sim_no_test_mode``
     - BYPASS shifted in place of SCAN_MODE in the STIL test setup
     - instruction 1111 loaded, all 32 chains failed
   * - ``shift_sim_wrong_stil_length``
     - the cell at position 100 of lane chain 3 left out of the STIL file,
       with ScanLength one less and ScanInversion flipped
     - chain 3, STIL length differs, one chain failed
   * - ``shift_sim_stil_stale_description``
     - one flop of lane segment 3 left out of the description, then the STIL
       file written
     - the generator refuses, naming lane segment 3 position 100

A case file holds one directive a line, applied in order:

.. list-table::
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``level cpr_lane`` or ``level cpr_top``
     - level to simulate or, for balance, ``cpr_top``
   * - ``check shift``, ``check balance`` or ``check stil``
     - check that must fail, ``stil`` being ``scripts/stil.py``
   * - ``drop_rows lane|top CHAIN FIRST [LAST]``
     - remove flop rows FIRST to LAST of a chain from that level's
       description and number the rest again
   * - ``cut_si lane|top CHAIN POSITION``
     - tie the SI pin of that flop to 0 in that level's netlist
   * - ``stil_drop_cell CHAIN POSITION``
     - leave that cell out of the chain in the level's STIL file, one shorter
       and with the other polarity
   * - ``stil_opcode CODE``
     - shift CODE (IR[3] first) in place of SCAN_MODE in the STIL test setup
   * - ``plusarg TEXT``
     - pass TEXT to the testbench, for example ``+cycles=600``
