Sandflat-SYNC specification
===========================

Sandflat-SYNC is the NR-NTN downlink sync searcher and tracker of a LEO
repeater chip. It stores each 5 ms half-frame of 1.92 Msps samples from the
digital front end, replays it many times to four identical search partitions
that correlate it against the three PSS sequences under different Doppler and
Doppler-rate hypotheses, combines their peaks across half-frames, confirms the
best candidate on its SSS, tracks delay, Doppler and Doppler rate, and sends a
timing and frequency correction back to the front end. It is implemented in
IHP SG13G2 at 138.24 MHz (slow corner, 1.08 V, 125 C), with eleven SRAMs and
four hardened copies of the search partition.

The formats of every port, packet, register and report, and the outcome of
every pair of requests that meet on one resource, are given in the Sandflat-SYNC
interface document. This document gives the structure,
the pipeline and its cycle counts, the clocking, the floorplan, and the
derivation of the main sizes and margins.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - units
   * - top
     - ``sync_top``
     - 1
     - ``ingest_parser``, ``ingest_agc``, ``ingest_requant``, ``cfg_regs``, ``hfb_ctrl`` with ten ``sram_256x64``, ``bc_spine``, ``sched_ephem``, ``sched_hyp``, ``trk_cand`` with ``sram_256x48``, ``trk_loop``, ``trk_sss``, ``rpt_mux``, ``reset_sync``
   * - partition
     - ``pss_search``
     - 4 (``u_search0`` to ``u_search3``, west to east)
     - ``rotator``, ``pss_ref`` with ``pss_ref_table``, ``corr_lanes``, ``energy_comb``, ``peak_top4``, ``peak_port``

The sizing parameter ``OFFSETS`` (timing offsets a pass) is set once in
``sync_pkg``. ``pss_search`` is instantiated with no parameter override.
SRAMs, clock gates and the reset synchronizer are reached only through their
wrappers (``sram_256x64``, ``sram_256x48``, ``clock_gate``, ``reset_sync``).

Data flow
---------

Ingest
~~~~~~

Words from the front end enter a two-entry input buffer whose ready flag is a
flop, so a word is taken only at an edge where both valid and ready are high.
The parser separates sample words from packets, checks each packet's indices
and check word, and commits configuration groups to shadow registers. The AGC
sums the power of each half-frame and chooses the next half-frame's shift, and
requantization turns each 8-bit I and Q into 4 bits. The first 640 samples of
each half-frame are requantized twice, once with the previous half-frame's
shift for the tail of the previous half, so one window never mixes two gains.

Half-frame buffer
~~~~~~~~~~~~~~~~~

Each SRAM word holds eight 8-bit samples, so one 256 x 64 SRAM holds 2,048
samples and a half of five SRAMs holds 10,240 samples: one half-frame of 9,600
samples and a 640-sample overlap. The overlap is the first 640 samples of the
next half-frame, which is the most that a 512-offset window starting at the
last sample of a half-frame needs (511 + 128 = 639 samples past its start).

At the front end's rate a fill write falls once in 576 cycles, while replay
reads one word about every eight cycles (at most two reads in consecutive
cycles at a pass start). A read wins a conflict and the write waits at most two
cycles. The IHP SRAM drives its output 5.15 to 5.57 ns after the clock at the
slow corner, so read data enter a flop beside the SRAM with no logic in front.

Broadcast and seeds
~~~~~~~~~~~~~~~~~~~

One sample a cycle is broadcast to all four partitions, four cycles after the
SRAM read edge at every partition:

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 1
     - read word capture
     - beside each SRAM's pin edge
   * - 2
     - sample registers, each after the byte select and the AND-OR of its
       own banks (west columns 0-1, bank 2, bank 7, east columns 3-4)
     - memory channel, one for each group, beside its banks
   * - 3
     - spine repeater, west and east copies, after the OR of the four
       sample registers
     - lower part of the centre column
   * - 4
     - partition input register
     - inside each partition at its north edge

The seed buses take the same stages. A seed is sent during the round before
the one it serves and is made active by the partition at the round's first
pass, so a seed never changes a round in progress.

Search partition
~~~~~~~~~~~~~~~~

Each partition rotates the samples by its hypothesis (a second-order phase
accumulator with a one-cycle phase and frequency loop, then a sine table and a
complex multiply in their own stages), and correlates them in 3 x ``OFFSETS``
lanes against sign references of the three PSS sequences. A lane adds the
sign-selected I and Q of the current sample in one cycle. At each of four
segment ends its I and Q go to a squaring unit shared by the lanes of one PSS,
and the energy is added to the lane's non-coherent sum in a register file
indexed by lane. After each pass the sums are scanned for local maxima over
adjacent offsets of one PSS, and the four largest of the round leave on the
peak port after its last pass.

A pass is 128 + ``OFFSETS`` - 1 samples (151 at 24), and a round is
ceil(512 / ``OFFSETS``) passes (22 at 24).

Tracking and report
~~~~~~~~~~~~~~~~~~~

The candidate table collects the 16 peaks of each round in one 256 x 48 SRAM
by read-modify-write, one peak every two cycles (32 of a round's 3,322
cycles). Once in each replay period its best entry is found by a scan in free
cycles. In half-frames on the configured SSB period, a confirmation pass
replays the candidate's SSS samples to ``trk_sss``, which rotates them with the
candidate's own hypothesis and correlates them against the configured SSS
reference. A confirmed candidate updates a second-order loop in timing and
frequency and sends an absolute correction. Status, peak and readback reports
wait in a 32-word queue that drops whole reports when full, so report
back-pressure never reaches the input or the search.

Throughput
----------

A half-frame lasts 9,600 samples x 72 = 691,200 cycles. A round takes
22 x 151 = 3,322 cycles of replay at ``OFFSETS`` = 24, plus any gap between
passes. Seed loading and peak draining overlap the next round. The goal of at
least 800 hypotheses a half-frame, four a round, needs a round of at most
4 x 691,200 / 800 = 3,456 cycles on average, with confirmation passes and the
stall at each half swap included. That leaves 134 cycles a round, about six
cycles a pass, for pass gaps and the 128-cycle confirmation pass. ``OFFSETS``
cannot fall below 24: at 23 a round is 23 passes of 150 cycles, 3,450 cycles
before any gap or confirmation.

The testbench's workload run measures ``round_cycles`` as the cycles of whole
replay periods divided by the rounds completed in them.

Clocks, reset and modes
-----------------------

The only clock is ``clk``. In the mode ``func`` it runs at 138.24 MHz
(7.233 ns), 72 times the sample rate, with ``scan_en`` and ``test_mode`` at 0.
In the mode ``shift`` it runs at 25 MHz (40 ns), with both at 1. There are no
other clocks and no asynchronous crossings apart from ``rst_n``, which is
released through ``reset_sync`` at the top. The partitions take the
synchronized reset at their ``rst_n`` pins. In ``test_mode`` the synchronizer
is bypassed, so ``rst_n`` controls every flop during scan.

The top's clock tree takes each partition's internal insertion delay from
its timing view (``max_clock_tree_path`` and ``min_clock_tree_path`` on
``clk``) and reaches the partition's clock pin that much earlier than the
top's registers, so that the partitions' registers are clocked with the top's.
The eleven SRAM clock pins stay off the tree builder's macro tree, which
would pad them to the partitions' latency, and each joins the nearest leaf of
the register tree after the tree is built (``flow/sync_top/sram_clocks.tcl``),
so that an SRAM is clocked with the registers that capture its reads. The
tree's buffers
stand 400 um apart, because a buffer every 100 um took 0.13 ns each across
the 6.6 mm strip. After the tree, every clock net that drives more than six
sinks, or whose registers, clock gates and macro pins lie more than 200 um
apart or from their driver, gets one buffer for each group of at most six
sinks within 200 um (``flow/common/split_clock_nets.tcl``). Left as built,
the root of a small gated tree drove 32 buffers and one leaf of the replay
clock spread six registers over 1.3 mm.

Every signal port of the top meets a buffer before any logic
(``flow/common/buffer_open_ports.tcl``, after the tree and again in the ECO
stage). The top's routed database goes through an ECO stage of two passes
(``make sync_top-eco``, then ``make sync_top-eco2`` on its result). In each
pass sign-off extracts the database, ``flow/common/eco_repair.tcl`` repairs
setup and hold against that extraction and routes the touched nets again,
and the final report and GDS are made from the result. The second pass
reads the wires that the first one routed, and its result is the top's final
database. Nets that the ECO makes have no extraction, and the resizer sizes
their drivers as if they had no wire: in run T8's ECO, new ``sg13g2_buf_1``
cells on the reset tree drove 328 fF, and reset recovery went from +0.33 to
-1.36 ns. So the ECO keeps the reset tree as routed (every net with an
asynchronous reset load, the nets above it up to the first driver that is not
a buffer, and those buffers). Setup is repaired to 0.12 ns and hold to
0.045 ns, because the stage has no extraction of the nets that it makes. The
second pass repairs hold to 0.065 ns: without the wires of its clock-push
nets it reads the scan paths into the pushed registers about 0.015 ns early.

The first pass moves the buffer of ``rpt_ready`` back beside its pin when the
placer has left it more than 100 um away, since that port's 3.6 ns budget
cannot carry the delay of its driving cell into a long wire. In both passes a
pin over its slew limit on the stage's extraction gets the next drive
strength at its driver (clock nets, held cells and macro outputs excepted).
The second pass extracts its routed result again as sign-off does, sizes the
drivers of pins then over their slew limit, and routes their nets again,
since the nets that a pass makes have no extraction before its route.

The clock push (``flow/common/eco_clock_push.tcl``) gives registers that
capture a setup path below the setup margin a later clock: an
``sg13g2_buf_2`` between their clock net and their clock pins, up to three
deep, while their clock stays within 0.3 ns after the mean arrival that the
port budgets count from and their launched paths and hold keep room. Both
passes push the captures of SRAM and partition outputs, and the second pass
also the captures of input ports. An SRAM's clock joins the nearest
register-tree leaf, which can be a heavily loaded net: in run T23 bank 8's
SRAM was clocked 0.79 ns after its capture registers. The capture registers
of ``rpt_ready`` sit on leaves about 0.4 ns early, and the paths from the
port cannot be made shorter: on a routed net the resizer builds its buffer
trees from the global routes, which miss pins of the nets of ``u_rpt_mux``
(RSZ-0074). A repair that stops on it runs again without buffering, then with
sizing and pin swaps only. Input-port captures are pushed in the second pass
only, since the first reads the paths of the port buffer that it moves on
their old wires.

The RTL is frozen at ``13bbb5e``. Later changes are made as ECOs on the
layout. The one functional change to the partition since, the saturating lane
sum, is described under Saturating-sum ECO. The top's RTL has changed five
times after the freeze, each time laid out again from synthesis:

* the select stage takes banks 2 and 7 in sample registers of their own
  (``a15515f``, for timing);
* six repairs at the ports follow the interface document, which states each
  rule (the end of a period at a slip, ``rpt_valid`` that does not wait for
  ``rpt_ready``, the stale bit of the candidate table, the confirmed bit set
  only on the candidate's key, the delay sum wide enough for every step, and
  the replay latency check, which never looks back across a reset);
* each bank of the buffer has its own write-data register and clock gate
  (``679fd0e``, for SRAM input slew, with no change at the ports);
* the candidate table's update rule keeps the cell's strongest hypothesis
  across half-frames, as the interface document's Candidate table section
  states (a new key starts at eight times its peak energy, and a weaker peak
  of another key leaves the entry unchanged);
* a stale entry goes to the next peak of any other key (``e3e6e4f``), so that
  a key which gets no more peaks holds its entry for 12 half-frames at most,
  and a cell that stands at a gone cell's place is entered and confirmed.

Every flop is a scan flop. Each partition has four chains of 1,170 flops and
the top four of its own, which the stitch balances over the top's 7,543 scan
flops at placement (about 1,886 each), so the top's ports carry 20 chains,
and a load takes the longest chain's cycles (about 75 us at 25 MHz). Clock gates are ``sg13g2_slgcp_1`` cells
behind ``clock_gate``, with ``scan_en`` as their test enable.

Sizes
-----

Sizes at the first synthesis, with ABC's buffers and tie cells left out. The
plan's first estimate came from counted flops. The synthesized partition is
about twice that estimate, and its flops (4,680) are close to the count
expected from 144 accumulators of 12 bits, 72 sums of 18 bits, the reference
shift register, the rotator and the peak list.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - flops
     - cell area
   * - ``pss_search``
     - 35,000
     - 36,961
     - 4,680
     - 527,020 um2 (623,306 um2 after the scan swap, ties included)
   * - ``sync_top`` without partitions
     - 30,000
     - 34,922
     - 6,784
     - 583,000 um2

In the partition the lanes take 19,444 cells, the energy unit 8,607, the peak
unit 5,566 and the rotator 2,223. In the top the report queue (32 words of 32
bits), the SRAM capture registers (640 flops) and the three copies of the
configuration (shadow, staging and working set) take most of the flops.

``OFFSETS`` stays at 24. It cannot fall below 24 (see Throughput), and any
value above 24 would grow a partition that is already above its estimate.

Floorplan
---------

The die is a strip between the front end (north) and the modem control
fabric (south), 6,624.96 x 1,247.4 um (8.264 mm2, 5.31:1). The partitions
fill its south part, the SRAMs stand in two rows above them, and the top's
logic lies in one central column that no SRAM row cuts.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - size
   * - partition row
     - ``u_search0`` to ``u_search3`` in R0, pins north, plain channels of
       40 um between them and a 46.56 um centre channel for the south ports
     - 680.40 um high
   * - end channels
     - wires from the centre to the pins of ``u_search0`` and ``u_search3``,
       and repair buffers only
     - 50 um between the partitions and row B's halos (60.5 um to the
       macros), under row B's groups
   * - SRAM row B
     - four ``sram_256x64`` (MX, pins north into the memory channel), banks
       5 and 6 at the west end and 8 and 9 at the east end
     - 118.78 um and 10 um halos
   * - memory channel
     - read capture registers with their byte select, write data and bank
       control
     - 211 um above row B's groups, and the whole width under row A
   * - centre column
     - scheduler, tracking, report, configuration, ingest, broadcast and
       seed repeaters, and the centre of the sample chain
     - 3,391 x 410 um between row B's groups, from the partitions to row A
   * - SRAM row A
     - six ``sram_256x64`` (R0, pins south), banks 0, 1 and 2 at the west
       end and 7, 3 and 4 at the east end, and the ``sram_256x48`` table
       (R0, pins south) between the ingest gap and bank 7
     - 118.78 um and 10 um halos
   * - ingest gap
     - ingest logic under the north pins
     - 1,165 um wide in row A

Neighbouring SRAMs of a row stand 20 um apart, so only their halos lie
between them. SRAMs block Metal1 to Metal4, the top's Metal5 runs
horizontally and TopMetal1 carries power, so no signal crosses an SRAM row
except between its macros. Global placement does not see that wall. In runs
T8 to T12, with five macros in each row and gaps of 394 um, it spread the
tracker over both sides of row B, and the router took each net between the
two sides round the SRAMs (1.4 mm for pins 170 um apart, -4.6 ns of setup
at sign-off in run T8). Putting each module on one side after placement
(runs T9, T11 and T12) only piled the cells at the row's gaps. Packing
row B's macros to its ends (run T13a) left the spine under them open to
logic, and the placer still spread ``trk_sss`` over both sides of the west
group. So row B's groups stand directly over a wire channel, the memory
channel takes the freed height at the ends, and every cell of the top lies
in the centre column, the memory channel or the ingest gap, which join
without a wall. The wires between the centre and the two outer partitions run
along the end channels, under row B. The only nets that cross an SRAM row are
those from the outer partitions' pins to logic that global placement put in
the memory channel above row B (``make row-crossings`` lists them with their
slack).

The report and scan ports leave through the centre channel between
``u_search1`` and ``u_search2``, which carries wires only, and the north pins
sit over the ingest gap. The top routes Metal1 to Metal5 and never over a
partition, and TopMetal1 and TopMetal2 carry power over the whole die.

A column of the half-frame buffer is banks c and c + 5. Columns 0, 1, 3 and 4
stand with one bank over the other at the ends, and column 2 takes the two
slots of row A at the edges of the centre column. Each bank has its own write
data register, loaded only for a write to that bank, so that no register
drives two macros, since banks 2 and 7 stand about 1.8 mm apart. Each SRAM's
clock pin hangs on the nearest leaf of the register tree, so that the macro
is clocked with the registers that capture its reads, and each data output
drives one buffer placed just outside the macro's halo, which keeps the pin's
load under the macro's 64 fF limit. The sample registers take the banks in four groups: west (columns 0
and 1), east (columns 3 and 4), and banks 2 and 7 each alone, because those two
stand about 1.8 mm apart and no place of one register is near both. With
banks 2 and 7 in one register, every worst path of runs T13 to T16 ended
there (T16: -0.4495 ns in sign-off). With the banks
in order along row A and then row B (run T13c), bank 5 stood at the east end
of row A, 4.2 to 5 mm from its group's register at the west.

The outline was fixed at RTL freeze from the band stack of the first
floorplan, not from the 52% rule alone. A partition is sized from its
synthesized area after the scan swap at 58% of its outline at about 2.4:1
(56.7% with the grid's rounding), which gives 1,615.68 x 680.40 um. The
partition row then sets the core width: four partitions, two plain channels
of 39.84 um and a centre channel of 46.56 um for the 76 south ports give
6,589.44 um of core. The top's logic was 0.788 mm2 after the scan swap, and
0.946 mm2 with 20% for the clock tree and repair. At 52% that would leave
473.9 um above the partitions, but the first floorplan's spine, two SRAM rows
and 120 um memory channel needed 529.2 um, and that height was kept. The
present floorplan uses the same height. The top's cells fill 36% of the free
core at placement (the end channels and the partition channels included), and
42% of the centre column and 38% of the memory channel (run T13c).
``flow/floorplan/outline.py`` recomputes the area figures from the
synthesized and placed areas (``make sync_top-outline``).

Partition port budgets
----------------------

Every partition input except ``peak_ready`` goes straight into a flop, and
every output comes straight from one, so the partition keeps little of the
period at its pins and the top's spine gets the rest. The budgets are the same
for all four copies and must hold at the nearest and the farthest one.

.. list-table::
   :header-rows: 1

   * - pins
     - outside the partition
     - inside
   * - inputs and outputs
     - 70% (5.06 ns)
     - 1.95 ns
   * - ``peak_ready``
     - 60% (4.34 ns)
     - 2.67 ns to the load enable of the peak register
   * - ``rst_n``
     - 50% (3.62 ns)
     - 3.40 ns to about 800 asynchronous resets

``rst_n`` and ``peak_ready`` each come from one top flop near the centre, and
the farthest partition pin lies about 3 mm away. Minimum delays are zero, so
hold at the pin flops is closed inside the partition with no credit for the
top's wiring.

Power grid and IR drop
----------------------

The 3% static IR drop limit is shared out as 1.5% inside a partition, from
its Metal5 supply pins, and 1.5% in the top, from the TopMetal2 pins to every
cell, SRAM and partition pin, since the two drops add. A partition's grid has
vertical Metal4 straps every 25.2 um, which reach the Metal1 rails, and
horizontal Metal5 straps that carry its supply pins. The top joins the
partitions' Metal5 straps from TopMetal1, and crosses the SRAMs' Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) with Metal5 straps.

Where a TopMetal1 stripe straddles an SRAM's edge, the SRAM's Metal5 strap
reaches out under the whole stripe and gets a via there, beside the stack of
the core rail that starts at the same place. Run T8's DRC found three such
pairs of TopVia1 cuts 0.1 um apart (TV1.b, 0.42 um) at the east edge of
``u_hfb_sram8``. ``flow/sync_top/post_pdn.tcl`` finds every pair of TopVia1
cuts closer than 0.42 um after the grid is built, removes the strap's via
(the strap keeps its vias at the other stripes over the SRAM, while the stack
is the rail's only one there), and stops the flow if a pair is left. On the
floorplan of run T8 it found those three pairs and no other.

Partition ECO
-------------

A change after the RTL freeze reaches the partition as an ECO on its frozen
routed database, ``6_final`` of the base variant that run P5 signed off, in a
variant of its own (``make pss_search-eco``, variant ``eco``). The top places
the four copies from the frozen abstract, so an ECO keeps the outline, every
pin and the clock tree, and at least 95% of the frozen cells keep their
place. If closure changes the frozen database, the ECO is run again from it
with no edit, because it looks up no name that synthesis made.

The first ECO makes the non-coherent sum of ``energy_comb`` saturate at its
largest value. The register file entries and ``sum_value`` of each PSS take
``update``, which equals the sum whenever ``first_k`` is low, so the
saturating value is ``update`` ORed with ``saturate``, the carry out of the
old sum plus the energy while ``first_k`` is low. The stage runs these steps:

1. The changed RTL, which ``make eco-src`` writes to ``build/eco/src``, is
   synthesized by the frozen flow. Sign-off proves the patched layout
   against that netlist.
2. ``flow/pss_search/eco_taps.py`` finds the nets that the patch joins.
   Registers are found by their RTL names, and the drivers of ``update`` by
   tracing each register's D pin back through buffers. The old sums have no
   name after synthesis, so they are found by their function: the fan-in of
   ``update`` is simulated on 1,024 random register states, and the net that
   carries the entry ``lane_k`` selects is taken, in either polarity. Lanes
   24 to 31 read zero in the frozen netlist and in the changed one.
3. ``energy_saturate`` (``flow/pss_search/eco_saturate.sv``) computes
   ``saturate`` from those nets with a parallel-prefix carry, which ABC maps
   with the flow's delay script. Mapped by the default script, the carry
   rippled through eight gates and arrived after ``update``.
4. ``flow/pss_search/eco_patch.tcl`` adds those cells, a NOR and an
   inverter at every driver of ``update``, and a buffer tree for
   ``saturate``. The new cells are legalized into free sites with one free
   site on either side, while every frozen cell stays locked. Setup and hold
   are then repaired from placement estimates by sizing and pin swaps, with
   every cell and net off the changed paths held. The block is then routed
   again: every signal and clock wire is destroyed, global routing runs with
   the partition's layer adjustments, and detailed routing runs to the end
   from its guides. Runs E2 to E6 meant to route only the touched nets
   (``ECO_REROUTE=touched``), but the incremental global route after
   ``pin_access`` leaves no net with a wire, so each pass, capped at 20
   iterations, was a whole-block detailed route; each stalled at two to
   seven Metal2 markers beside a write-clock leaf of ``energy_comb``.
5. The flow's final report and GDS follow. ``make pss_search-eco-views``
   writes the views for the top and fails if the LEF differs from the frozen
   one, and ``make pss_search-eco-compare`` compares the outline, the pins
   and the placement with the frozen database.

Copying the fan-in cones of the changed registers from the resynthesized
netlist was not taken. Those cones hold the multiplexers of all 54 sum bits,
the adders and the buffer trees of ``update``: in run E2, 3,733 frozen cells
lay on the paths through the patch (7.9% of the partition), and a copy that
replaced most of them would leave fewer than 95% of the cells in place.

Test
----

The partition's flops are stitched by location into four chains of 1,170
flops. The top's 20 scan ports carry the partitions' 16 chains and four of its
own. ``scan_en`` is the test enable of every clock gate, and ``test_mode``
bypasses the reset synchronizer.

Verification
------------

The reference model in ``model/`` is bit-exact to the interface document at
the level of rounds: for a half-frame's samples, its window and a round's
hypotheses it gives the sixteen peak words, and it gives the table, loop and
report rules. ``scripts/gen_cases.py`` writes the input streams and expected
words of the testbench's scenarios to ``tests/cases/``. The testbench
``tb/sync_top_tb.sv`` is self-checking and has one run for each case of the
design review.

Saturating-sum ECO
------------------

The ECO makes each lane's non-coherent sum saturate at 2^18 - 1 instead of
wrapping at 2^18 (interface document, section Sum range and saturation). It
was raised from a system simulation in which a strong nearby cell wrapped the
sum. The RTL's widths do not allow that: with samples requantized to +-7 a
lane sum reaches at most 50,176, and the strongest cell that the front end
can deliver (clipped at +-127, searched at shift 0, with 254 of the 256 I and
Q values of its PSS at +-7 on the sign reference) peaks at 49,404 and is reported and ranked correctly by
the frozen RTL (run E1). The saturating adder therefore acts only on segment
values that the lanes cannot form, and the bench at the top cannot show a
difference between the two RTLs. Only the unit bench of ``energy_comb``,
which drives segment values up to the unit's own input bound of 32 x 54,
makes the frozen sum wrap.

The frozen RTL, bench and scripts stay unchanged, so ``make`` still builds the
frozen database. The ECO's RTL, model and tests form one patch, which is
applied to a copy:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``eco/saturating_sum.patch``
     - the changed files below, made with ``git diff``
   * - ``rtl/energy_comb.sv`` (patched)
     - a 19-bit sum of the stored sum and the energy, with all ones when bit 18 is set
   * - ``model/search.py`` (patched)
     - option ``saturate`` of ``lane_sums``, ``round_sums`` and ``search_round``; the default wraps, as the frozen bench expects
   * - ``tb/sync_ref_pkg.sv`` (patched)
     - the bench model's partition sums saturate, its SSS sum still wraps as ``trk_sss`` does
   * - ``tb/sync_top_eco_tests.svh`` (new), ``tb/sync_top_tb.sv`` (patched)
     - the ``strong_cell`` run, and four lines that include and start it
   * - ``scripts/gen_cases.py`` (patched), ``tests/cases/strong_cell_*.hex`` (new, generated)
     - the strong-cell case
   * - ``tests/model/test_saturation.py`` (new)
     - both sum rules, the bound of 50,176, saturated ties and the table's gain and score
   * - ``tests/unit/pss_search/energy_comb.py``, ``energy_comb_tb.cpp`` (new)
     - unit bench of ``energy_comb`` against the saturating rule
   * - ``mk/eco_rtl.mk``
     - the targets below
   * - ``designs/sync_top_eco.json``, ``designs/pss_search_eco.json``
     - the top and the partition with the copy's sources and the twelve frozen bench runs
   * - ``designs/sync_top_eco_strong.json``, ``designs/sync_top_eco_frozen.json``
     - the strong-cell run alone, on the patched RTL and on a copy of the frozen RTL
   * - ``signoff/sync_top_eco_rtl.toml``, ``signoff/pss_search_eco_rtl.toml``
     - sign-off of the function groups, with the locked limits of each level unchanged

The patch touches ``rtl/energy_comb.sv``, ``model/search.py``,
``scripts/gen_cases.py``, ``tb/sync_ref_pkg.sv`` and ``tb/sync_top_tb.sv``, and
adds the other files. It leaves ``tb/sync_top_tests.svh`` and the partition's
unit bench alone. ``tests/unit/pss_search/model.py`` still wraps, which agrees
with the patched RTL on every stimulus that the partition's ports can carry.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - passes when
   * - ``make eco-src``
     - copies ``rtl``, ``tb``, ``tests``, ``model`` and ``scripts`` to ``build/eco/src`` and applies the patch with ``git apply``, which refuses a hunk that does not match exactly
     - the patch applies
   * - ``make eco-src-selftest``
     - applies the patch to a copy whose ``energy_comb.sv`` differs in one context line
     - the patch is refused
   * - ``make eco-lint``
     - the lint of ``make lint`` on the copy's RTL
     - no error, and Yosys's check finds nothing
   * - ``make eco-model-test``
     - the copy's model tests, including that its committed cases are current
     - all pass
   * - ``make eco-unit``
     - the partition's unit bench and the ``energy_comb`` bench on the copy's RTL
     - both print ``UNIT PASS``
   * - ``make eco-unit-frozen``
     - the ``energy_comb`` bench on the frozen RTL
     - the bench fails on its limit cases
   * - ``make eco-bench``
     - ``signoff run signoff/sync_top_eco_rtl.toml --only lock,design,bench``, once with the twelve frozen runs and once (``-D rtl=eco_strong``) with the strong-cell run, because one bench holds at most twelve runs
     - both runs pass
   * - ``make eco-bench-frozen``
     - the strong-cell run on a copy of the frozen RTL (``-D rtl=eco_frozen``), judged by ``scripts/check_expected_failure.py``
     - the run fails on a peak word
   * - ``make eco-bench-frozen-selftest``
     - the same with a sum planted in the copy that wraps at 2^15
     - the run fails on a peak word
   * - ``make eco-function``
     - bench, coverage and mutants of the patched partition at its own level
     - the sign-off verdict is PARTIAL

Every design file names the copy's sources, so ``make eco-src`` (a
prerequisite of each target) must run before ``signoff`` is called on them
directly. The strong-cell run enters coverage and mutants as an
``[[extra_bench]]`` of both configurations. ``make eco-bench-frozen`` fails on
the frozen RTL as it stands, for the reason above, and is not a CI step.

The strong-cell case holds three half-frames and a tail. A cell at window
offset 300, with its SSS, is clipped at +-127 and has no Doppler against the
hypothesis at i = 0. A weak serving cell (level 3) lies at offset 60. The AGC
target is the largest half-frame power, so half-frames 1 and 2 are searched at
shift 0, and half-frame 0 at the reset shift of 2, at which the clipped cell
still requantizes to +-7. Only the two Q values of the chips whose Q is
exactly zero fall short of 7 at shift 0. ``scripts/gen_cases.py`` checks that
the listed rounds are the same under both sum rules.
