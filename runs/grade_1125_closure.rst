Closure of the 1.125 GHz grade (T19, T20, P35, P36)
===================================================

One layout now serves both grades. It is built at 888 ps and signed off four
times: ``carvel_tile`` and ``carvel_top`` at 943 ps, and ``carvel_tile_1125``
and ``carvel_top_1125`` at 888 ps. The grade's configurations include its
locked limits and the same layout files as the released ones, through
``signoff/carvel_tile.common.toml`` and ``signoff/carvel_top.common.toml``.
Their constraints are the released files with ``core_period`` set to 888 by
``[[mode]] vars``, and make writes the same files for the flow and the
hand-off as ``set core_period 888`` ahead of the released ones. Each top
names its own grade's tile run (``macro.report``), so the 943 ps top takes
25.71 mW a tile and the 888 ps top 27.30 mW.

The grade's bench keeps the released runs at 943 ps, with their period
written into each run, and runs the virus and the speed grade run at 888 ps,
twelve runs in all. The released virus run at 943 ps is left out of the
grade's list: the virus is not paced, so it drives the same inputs cycle for
cycle at either period, and the grade's limits take power and drop from its
888 ps run.

Whole reading of the trial layouts at 888 ps
--------------------------------------------

Before any fix, sign-off read the trial layouts T18 and P34 whole under the
grade's configurations (``-D build=build/grade_1125``). Only the tile's slack
failed, besides the rebuilt views and the record, which the trial could not
pass:

.. code-block:: text

   carvel_tile_1125  FAIL  slack  setup/func/SS: -0.011174 ns, in_valid to
                           u_input.g_data[7].u_data.u_gate.u_icg/ENA; 3 of 14187 endpoints miss
                     PASS  clocks  port_skew/func/SS/clk_core: 0.040167 ns (at most 0.0444),
                           u_locator.u_valid.q$_SDFF_PP0_/CLK at 0.1657, mean 0.2058
                     PASS  power 27.1 mW, ir 0.383%, goals bench_min_line_gbps 400.17
   carvel_top_1125   FAIL  levels (the tile's run said FAIL), record
                     PASS  every other check: slack, clocks, power 230.64 mW, ir, drc, lvs, mutants

The clock check's band for a port register at 888 ps is 44.4 ps, and the
trial tile's earliest port register already stood 40.2 ps before its level's
mean. The registers furthest out were those behind the smallest clock gates
of the first stages, the same ones that widened the tile's spread (below).
SLVT input gates swapped after the tree, the trial's proposed fix, would
have clocked the input stage 20 to 30 ps earlier still and left the band, so
that fix was not used.

Causes and fixes
----------------

``in_valid`` into the input group's clock gates. The tile's budget for every
stream input was 595 ps, 425 at the die pin plus 170 for the top's share,
which includes a hold delay cell and hold buffers that ``in_valid`` does not
have. The budget of ``in_valid`` is now its own, from the top's measured
share: flat timing, counted from the strip's register as the top's budgets
are (see the next item), reads that share at SS as 145 ps in P34 and 132 ps
in P35, and 129 ps in P36. The budget is 425 plus 140, 565 ps (plan, Port
budgets). No clock moved. A first derivation, made before the flat
reference was corrected, gave 104 ps and a budget of 545, which built T19 and
P35 and was then dropped.

Flat hold at the top's ``scan_in`` pins. The trial record compared flat
timing with the top's least hold at sign-off (+2.7 ps), which lies at a
strip register. Sign-off reads the ``scan_in`` pins themselves at +13.0 to
+16.0 ps through the tile's fast model. The difference came from the flat
script: it counted the top's port budgets from the register nearest the
mean of all 60,000 registers, the tiles' included, while sign-off and the
plan count from the strip's registers. Term by term on ``scan_in[2]`` in P34
at FF:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - term (ps)
     - flat, old reference
     - flat, strip's register
     - top through the tile model
   * - reference register's early clock
     - 308.56
     - 323.83
     - 325.88
   * - die pin to tile pin
     - 16.04
     - 16.05
     - 16.07
   * - slack
     - -3.48
     - +11.80
     - +13.02

So the reference register gave 15.3 of the 16.5 ps (7.2 of 9.0 ps in P31).
``scripts/flat_design.tcl`` now takes each clock's reference register from
the top's sign-off run of the same mode and corner, and fails when that run
is missing (``make flat-selftest``). The rest, 1.2 ps, is the model's own:
the trunk's tap buffer sees the tile's clock pin as one lumped 16.8 fF and is
1.9 ps slower, and the model was written from the layout's extraction rather
than sign-off's (0.45 ps). Both are left as they are, since flat timing is
read at every release.

The tile's clock spread. Nothing after the tree step touched the clock in
T18: the instances, masters and places of every clock cell are the same in
the databases after the tree, global route and the final step. The tree
builder itself, on the netlist and placement made at 888 ps, reached the
one- and two-register clock gates of the first stages (``u_locator.u_valid``,
``u_received``, ``u_input.u_valid``, ``u_prefix.u_valid``,
``u_locator.u_open``) two buffer levels from the pin, so their registers came
about 15 ps ahead of their group's mean, where T17's tree had padded them. A
tighter skew bound for the builder (10 to 18 ps) gave back the spread but
made the whole tile 16 to 23 ps later, which the insertion limit can't take,
and no other setting of the builder helped. The fix is in
``flow/tile/clock_groups.tcl``: after the later stages' buffers, the gate of
the first stages whose registers lie furthest ahead of the group's mean
takes one SLVT buffer, one gate at a time, until none lies more than 6 ps
ahead (``TILE_PAD_MARGIN``). The event register keeps the tree's arrival,
since its outputs end at the top's least setup. A replay of the tree step
on the saved placements showed the effect first: T18 from 81.7 to 71.3 ps,
T17 from 69.6 to 65.1 ps, with the latest register unchanged on both.

Layouts
-------

.. list-table:: Tile spread and its neighbours, one build a setting (tile alone, the layout's own extraction, SS)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - build
     - gates padded
     - spread
     - earliest, latest
     - note
   * - T19 without padding (545 ps budget)
     - 0
     - 75.0 ps
     - 172.8, 247.8 ps
     -
   * - T19, margin 6 ps
     - 2
     - 69.7 ps
     - 177.9, 247.6 ps
     -
   * - T19, margin 3 ps
     - 5
     - 69.9 ps
     - 177.9, 247.8 ps
     - one step more
   * - T19, margin 9 ps
     - 1
     - 74.2 ps
     - 173.4, 247.6 ps
     - one step fewer
   * - T20 without padding (565 ps budget)
     - 0
     - 83.5 ps
     - 182.5, 266.0 ps
     -
   * - T20, margin 6 ps
     - 12
     - 71.5 ps
     - 193.7, 265.3 ps
     - released
   * - T20, margin 3 ps
     - 15
     - 70.9 ps
     - 193.5, 264.4 ps
     - one step more
   * - T20, margin 9 ps
     - 10
     - 74.4 ps
     - 191.7, 266.2 ps
     - one step fewer

On both netlists a build one step of padding either side of the released
one keeps the spread within 3 ps of it, and the latest register within
1 ps. Without the padding the tree that the builder made for T20 spread as
wide as T18's. The step buffers 10 to 15 gates, about 2 ps of the early
group's mean.

On the flat layout at SS (``make clock-insertion``, R7), each tile of P36
spreads 75.3 ps, against 81.7 ps in the trial P34 and 70.4 ps in P31, and
the skew over all tiles' registers is 85.8 ps against the limit of 100
(93.9 ps in the trial). Its ends are the event register of tile 7, which
keeps the tree's arrival because its outputs end at the top's least setup,
and the output register of tile 2, which takes the trunk's clock latest.

How the proof of top mutant 27 composes
--------------------------------------

Release 1.3 proved top mutant 27 (``two_words`` of the assembler in tile 0
reads ``packed_new_count[6]`` inverted) equal to the original in three
steps of ``make mutant-proofs`` (record Release 1.3, Proofs of the mutants
that change no output). They were not run again here, since the RTL has not
changed; what follows is read from ``tools/mutant_proof.sh`` and
``scripts/mutant_lockstep.py``, and states how the steps add up to the
claim that the mutant changes no output.

- The cut check (combinational, over every state): in any state where the
  two designs hold the same registers and see the same inputs, if
  ``two_words`` agrees then every register's next state and every output
  agree. So ``two_words`` is the only place where the mutant can part from
  the original.
- The activation proof (``pdr``, 0.14 s): the lock-step model keeps one set
  of registers, which follows the original, and evaluates the mutant's
  ``two_words`` on it. From the start of zeros, in every reachable state of
  the original in which ``second_valid_next`` is 1, the two ``two_words``
  agree. ``two_words`` reads only the shifter's record and valid registers
  (``u_shifter.u_record``, ``u_shifter.u_valid``), which the next step
  keeps as one copy, so the claim carries over to it.
- The copies proof (``pdr``, 769 s): a model in which the registers behind
  the second word's enable (the second word slices, the queue's entries and
  head) are kept in two copies, one for each design, and the data path upstream
  (the shifter's data, the first word and residue slices) is a free input,
  which only adds behaviour. Under the assumption that ``two_words`` agrees
  whenever the original's ``second_valid_next`` is 1, no register group's
  next state and no output differs in any reachable state.

The composition is an induction over the cycles of any input sequence
from reset. Take as hypothesis at cycle t that the mutant and the original
have held the same value in every register outside the two-copy groups in
every cycle up to t. Then the shared registers at t hold a reachable state
of the original, so by the activation proof the assumption of the copies
proof has held in every cycle up to t. Fed the same inputs, with the free
registers taking the original's values, the copies model then follows the
real pair of designs cycle for cycle up to t, so the pair's state at t is a
reachable state of the copies model under its assumption. By the copies
proof every shared register's next state and every output agree at t,
which carries the hypothesis to t + 1. Both designs start from zeros, so
the outputs agree in every cycle. The cut check is not needed by this
induction: it shows where the difference lives, and it is the step that
makes the single proofs of tile mutants 31, 91 and 98, whose probe never
differs, complete.

Instance count of the top
-------------------------

The project's instance check fails on the top of P36, the released layout:
28,621 instances against the plan's 27,518 (run P31) and its limit of
28,068, 4.0% over where the check allows 2%. The tile (32,803 against
32,664) and the block (291,045 against 288,830, 0.8% over) pass. The check
was first run on P36 in R7 (``make signoff``, below); the runs that built
T20 and P36 did not run it. By cause, from the check's figures:

.. list-table:: Top instances, P31 against P36
   :header-rows: 1
   :widths: 46 18 18 18

   * - cause
     - P31 (943 ps)
     - P36 (888 ps)
     - change
   * - flip-flops, port buffers, latches
     - 11,867
     - 11,867
     - 0
   * - logic from synthesis, clock gates and ties
     - 10,491
     - 10,675
     - +184
   * - repair buffers and resized cells
     - 3,866
     - 4,105
     - +239
   * - hold buffers
     - 605
     - 1,296
     - +691
   * - clock tree and trunks
     - 689
     - 678
     - -11
   * - total
     - 27,518
     - 28,621
     - +1,103

Synthesis and repair at 888 ps account for 423 cells. The hold buffers,
read from P36's routed DEF by what each chain drives, stand at the tiles'
``in_data`` pins (451, 405 of them in tiles 2 and 3, the rest mostly on
``in_data[191:128]`` of the other tiles), at the strip's registers and the logic
before them (489, on the counters' read registers ``read_word`` and
``read_high`` and on the AXI slave's registers), on scan hops (292) and at
the AXI ports (46). P31 had none at the stream pins and 98 at the strip's
registers.

The cause is the strip's own clock trees, which came out shallower in P36:
by sign-off's means the strip's ``clk_core`` registers arrive at 342.0 ps at
FF and 519.4 ps at SS, against 350.8 and 529.4 ps in P31, while ``clk_cfg``
moved about 1 ps (339.4 and 513.2 ps against 340.6 and 515.1 ps). The plan
(Clock) already names this: the strip's trees are deeper in some builds
than in others. Two things follow. The tiles' input stages stand less far
ahead of the strip's mean: flat at FF (``make clock-groups`` on R7's
layouts), their latest registers come 4.5 ps (tile 2) to 13.1 ps (tile 7)
before it, against 13 to 21 ps in P31, and tiles 2 and 3 take the trunk's
clock 9 to 10 ps after tile 7, which is where the stream's hold buffers
stand. And ``clk_cfg`` now comes 2.6 ps before ``clk_core`` at FF instead
of 10 ps, so the paths from the counters (``clk_core``) into the read
registers (``clk_cfg``) have less hold in hand.

Three trial builds, each a full rebuild of both levels in a build folder of
its own, with the flow changed only there (not committed):

- T21 and P37: the clock-group step leaves the input register's gates
  unpadded (``u_input.*`` skipped as ``u_queue.u_events`` is). The top has
  no hold buffer at a stream pin and 950 in all, but 28,578 instances
  (repair 4,306). Sign-off's clock check on T21 at 888 ps reads the port
  registers 43.9 ps from the mean against the band of 44.4, the tile's
  spread 82.8 ps against 71.4 ps in T20, and setup +16.3 ps against
  +29.3 ps (``--only clocks,slack``): ``u_input.g_data[3]``, which T20
  pads, is the earliest port register.
- P38: T21 with the ``clk_cfg`` taps two buffers shorter than the strip's
  instead of one, to bring ``clk_cfg`` back to about 10 ps early at FF. Hold
  buffers fall to 656 (124 at ``in_data`` pins, since the shift mode's mean
  moves earlier with ``clk_cfg``), and the top to 28,308 instances with
  4,379 repair cells.
- P39: T20 with the strip's taps one buffer longer (eight), which moves the
  strip's mean later against the tiles, as one buffer did in P33. No hold
  buffer stands at a stream pin and 834 stand in all, 505 of them at the
  strip's registers, and the top has 28,152 instances. The layout's own
  report gives the strip's latest ``clk_core`` register 19.3 ps later than
  in P36, whose flat insertion is 582.6 ps at SS against the limit of
  595 ps, so this build would break the insertion limit; it was not read by
  sign-off.

So P36 and the three trials miss the limit by 553, 510, 240 and 84
instances. The stream's hold buffers go away either by clocking the input
stage earlier, which gives back the port-register band that T20's padding
keeps (43.9 of 44.4 ps in T21), or by clocking the strip later, which the
insertion limit does not allow; and the synthesis and repair at 888 ps add
400 to 500 cells in every build. The released layouts stay T20
and P36, and the top's count is left open. The way out is at its cause, the
strip's trees, built to a depth that does not move between builds, or else
the plan's top count corrected for the layout built at 888 ps with these
causes. The hold buffers cost no timing: the top's least
hold at sign-off is +7.2 ps at FF in both modes.

Sign-off at both grades
-----------------------

The released layouts were signed off whole with ``--release`` under all
four configurations in R7, ``make signoff`` from a clean checkout (record
Release 2.0); both tiles had passed the same runs before on commit 3316879,
with the same figures. R7's figures match every one of the 66 recorded in
``runs/signoff.csv``. From R7's reports:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - ``carvel_tile``
     - ``carvel_tile_1125``
     - ``carvel_top``
     - ``carvel_top_1125``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, functional
     - +84.3 ps
     - +29.3 ps
     - 0 (lockup latch)
     - 0 (lockup latch)
   * - hold at FF
     - +6.9 ps
     - +6.9 ps
     - +7.2 ps
     - +7.2 ps
   * - scan shift setup at SS
     - +4,304.5 ps
     - +4,304.5 ps
     - +871.5 ps
     - +816.5 ps
   * - port registers from the level's mean at SS (bound)
     - 38.7 ps (47.15)
     - 38.7 ps (44.4)
     - 31.1 ps (47.15)
     - 31.1 ps (44.4)
   * - clock skew, latency
     - 71.4, 226.1 ps
     - 71.4, 226.1 ps
     - 81.2, 519.4 ps
     - 81.2, 519.4 ps
   * - virus power
     - 25.71 mW
     - 27.30 mW
     - 218.70 mW
     - 232.22 mW
   * - static drop, VDD and VSS (limit)
     - 0.382%, 0.366% (0.8%)
     - 0.405%, 0.389% (0.8%)
     - 0.970%, 0.862% (1.6%)
     - 1.030%, 0.915% (1.6%)
   * - line rate goal
     - 400.17 Gb/s
     - 400.17 Gb/s (least of all runs)
     - 400.17 Gb/s
     - 400.17 Gb/s (least of all runs)
   * - mutants caught: all, control
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The latest port register in the clock check is now the output register
(``u_queue.g_head[7]``, 38.7 ps after the tile's mean), not the input
stage: the padding took the early side in.

Project checks at both grades, from R7 (``make grade-checks-1060`` and
``grade-checks-1125`` inside ``make signoff``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - check
     - 943 ps
     - 888 ps
   * - flat timing, functional: setup at SS, hold at FF
     - +0.0 ps (lockup latch), +4.6 ps
     - +0.0 ps (lockup latch), +4.6 ps
   * - flat timing, functional: setup at TT and FF
     - +21.1, +110.4 ps
     - +0.0 (lockup latch), +82.9 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +871.5, +4.6 ps
     - +816.5, +4.6 ps
   * - setup at flip-flops and clock gates, SS: flat, sign-off
     - +59.6, +70.1 ps
     - +20.9, +15.1 ps
   * - insertion of ``clk_core``, ``clk_cfg`` at SS (595, 714)
     - 582.6, 580.2 ps
     - the same
   * - skew over the tiles' registers at SS (100), spread at the tile pins
     - 85.8, 10.5 ps
     - the same
   * - tile bench power: virus, next run, sustained
     - 26.33, 13.04 (speed grade run), 12.22 mW
     - 27.95, 13.22 (overflow), 12.69 mW
   * - top's own cells: virus, next run, sustained
     - 13.08, 8.18 (overflow), 6.50 mW
     - 13.89, 8.65 (overflow), 6.74 mW
   * - block: virus, next run
     - virus 222.8 mW, next run 112.2 mW (the 888 ps run), sustained 104.5 mW
     - virus 236.5 mW, next run 114.1 mW (overflow), sustained 108.7 mW
   * - static drop of both levels added, at 1.25 times the virus power (21 mV)
     - 11.83 mV (1.69%)
     - 12.56 mV (1.79%)

Once per layout: SLVT share 7.6% (tile) and 4.4% (top), tile utilization
51.6%, channels 5.04 um, the four-state reset runs, and the scan shift
simulations (8 chains of each level, 7,037 and 59,605 flip-flops), all
pass; the instance check fails on the top (above).

Open figures of release 1.3, read again
---------------------------------------

- The shift mode's mean arrival against the functional one: sign-off's
  reference register in the shift mode comes 0.5 ps before the functional
  one at FF and 1.2 ps at SS in P36 (``u_port_6.u_stripped.high[21]`` at
  341.5 ps against ``u_port_4.u_stripped.low[1]`` at 342.0 ps at FF), and
  the means over all the top's registers differ by the same, against 2.0
  and 2.7 ps in P31. ``clk_cfg``'s registers now lie 2.6 ps (FF) and
  6.2 ps (SS) before ``clk_core``'s, since the strip's own trees came out
  shallower (above).
- Surviving mutants, the same draws as release 1.3: tile 30, 96 and 103
  change only what the interface specification leaves open (sections
  Latency, Outcomes, Clocks and resets, Reset of a tile); tile 31, 91, 98
  and 99 and top 27 are proved to change no output by the project's own
  proofs (record Release 1.3; top 27's composition above); top 101 and 102
  hold an input register's clock gate open, which no port shows. Sign-off,
  whose own proof does not finish, counts all of them as survivors.
- Not checked: electromigration (the kit's technology LEF has no
  current-density limits; the grid currents of each grade are listed by
  ``make grade-checks``), dynamic IR drop (sign-off's drop check is static
  and no vector-based analysis was run) and crosstalk (no signal-integrity
  analysis was run), at either grade.

What was not run
----------------

The mutant proofs were not run again, since the RTL has not changed since
release 1.3. The trial builds T21, P37, P38 and P39 were not signed off
whole: T21 was read by sign-off's clock and slack checks alone, and the
tops only by the project's instance count and the layout's own clock
report. Electromigration, dynamic IR drop and crosstalk were not checked at
either grade.
