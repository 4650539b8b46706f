Release 1.3: the bench at two clock periods (R6)
================================================

Release 1.3 prepares the 1.125 GHz grade without changing the released
build. The bench paces its line from its clock period and has a run at
888 ps, the specification and the queue derivation give both periods, the
constraints take the period from one setting, and the surviving mutants were
answered. The RTL, the flow and the layouts are those of release 1.2 (runs
T17 and P31). The trial layouts of the grade are in
``grade_1125_trial.rst``.

The bench at 943 ps
-------------------

The bench's pacing used to be two constants (47.15 bytes a cycle and a
136-byte bucket). It now computes both from ``+period_ns`` by the
specification's rule, which gives exactly the old figures at 0.943 ns. To
show that every run at 943 ps behaves as before, the bench of release 1.2
and the new one were built as sign-off builds them, each with the same
tracer of the output ports added outside the bench, and every run of both
designs' lists was run at 943 ps. A one-off script, not kept in the
repository, compared the FIGURE lines and every port's ``out_valid``,
``out_sof``, ``out_eof``, ``out_error``, ``out_eof_pos`` and ``out_data``
in every cycle::

    test=virus             -> test=virus             cycles 1..2752 (2752), port samples 22016, differences 0
    test=sustained         -> test=sustained         cycles 1..3634 (3634), port samples 29072, differences 0
    ...
    test=random            -> test=random,reseed=7   cycles 1..2496 (2496), port samples 19968, differences 0
    test=random,seed=7     -> test=random,reseed=7   cycles 1..2628 (2628), port samples 21024, differences 0
    TOTAL old runs 12, cycles 38209, port samples 305672 (each: out_valid, out_sof, out_eof, out_error,
      out_eof_pos, out_data), FIGURE lines 15, differences 0

The tile's and the top's lists gave the same totals. Sign-off allows at most
twelve bench runs a design, and both lists had twelve. The two random runs
therefore became one run (``+test=random +reseed=7``) whose second phase
starts from a full reset of the design, with the bench's objects built again
and seeded with 7 as the old run was. Each phase's trace equals the old
run's, counted from the phase's first cycle. That made room for the run at
888 ps.

The bench at 888 ps
-------------------

``+test=speed_grade +period_ns=0.888`` runs the sustained, queue, overflow
and virus tests in turn, each from a full reset. It passed on the RTL at both
levels and on every netlist in the sign-off runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 943 ps
     - 888 ps
   * - ``FIGURE line_gbps`` of the sustained test
     - 400.17
     - 400.24
   * - frames lost to overflow, first phase, ports 0 to 7
     - 58, 47, 36, 41, 175, 161, 32, 32
     - 0, 0, 0, 0, 160, 137, 0, 0
   * - overflow counters after the frames lost whole
     - every one past 255
     - 286, 289, 284, 290, 446, 421, 287, 287
   * - longest latency in the sustained, queue, overflow and virus tests,
       in cycles from pin to pin
     - 8, 10, 10, 7
     - 8, 9, 10, 7

The latency assertion (at most 11 cycles from pin to pin while ``in_valid``
is high in every cycle) held in every run at both periods. At 888 ps the
paced ports with 65 to 70 byte frames deliver every frame
whole, with no ``out_error``, as the queue derivation says. Ports 4 and 5,
which send a word every cycle, and the frames lost whole after a missing end
still overflow, so the overflow handling is tested at both clocks.

The bench's runs took 6.2 s together before and 7.7 s after (the medians of
three runs of each, with the machine loaded), far below sign-off's 40 s.
The bench simulates 38,209 cycles before and 51,829 after.

Mutants
-------

The draw of mutants is sign-off's and did not change, nor did the design.

.. list-table:: Mutants caught (sign-off's release runs on T17 and P31)
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - release 1.2 (R5)
     - release 1.3 (before R6)
   * - tile, over all modules
     - 28 of 30 (4 others proved equivalent)
     - 28 of 30 (4 others proved equivalent)
   * - tile, control logic
     - 15 of 20 (2 proved equivalent)
     - 15 of 20 (2 proved equivalent)
   * - top, over all modules
     - 29 of 30 (4 proved equivalent)
     - 29 of 30 (4 proved equivalent)
   * - top, control logic
     - 17 of 20 (4 proved equivalent, 1 set aside)
     - 18 of 20 (4 proved equivalent, 1 set aside)

Top 113 (the clock gate of tile 6's output data, slice 3, held open) was
caught once the specification said what ``out_data`` holds between words
(interface, Output queue). With the gate open the slice takes the
assembler's stale second word in idle cycles. A new check of the bench holds
``out_data`` at its last word while ``out_valid`` is low, and fails all 12
runs on that mutant.

Top 101 and 102 (in this run's numbering 102 and 103: the input data clock
gates of tile 1, slices 4 and 5, held open) stay. Every register that reads
the input register's data loads only when its valid bit is high or in reset,
and at those edges the data is the same with the gate open or not, so no
port shows them. Their traces equal the clean RTL's in all 12 runs.

Tile 30 (the constant 50 in ``word_sof_pos <= 6'd50`` read as 34) and tile
96 (``~held_tail_plain`` stuck at 1) make a held word wait for the next valid
word when ``in_valid`` drops and a non-MACsec frame is open after it, and a
stray end in such a word is counted later. The specification leaves both
open: its section Latency says that a word can wait in the tile until the
next valid word arrives unless no frame is open after it, and neither
Outcomes nor Configuration and events between tile and top give a time for
counting a stray end. Tile 103 (the input valid register's reset lost) takes
the word presented in the last cycle of the tile's reset, one cycle earlier
than the RTL. The specification leaves that open in Clocks and resets,
which lets a release take effect within five cycles, and in Reset of a
tile, which names no first cycle in which input is taken.

Sign-off with the new bench
---------------------------

Before the release commit, sign-off ran whole with ``--release`` on T17 and
on P31 with the new bench: SIGNOFF PASS at both levels, in 19.6 and 39.5
minutes. The mutant figures in the table above come from these runs.

R6, on commit 73f4bed
---------------------

R6 started from a fresh clone of 73f4bed with an empty build folder, with
``POWER_JOBS=8``, on 8 threads::

    pass  tile-layout (106 s)
    pass  tile-signoff (924 s)
          SIGNOFF PASS carvel_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    pass  top-layout (209 s)
    pass  top-signoff (2446 s)
          SIGNOFF PASS carvel_top: 31 passed; not applicable: frozen, antenna, rebuilt
    pass  checks (9 s)
    pass  flat-timing (91 s)
    pass  flat-setup-flops (14 s)
    pass  clock-insertion (32 s)
    pass  shift-tile (1 s)
    pass  shift-top (5 s)
    pass  power-compare (1010 s)
    pass  power-compare-top (424 s)
    FAIL  power-compare-block (2273 s)
          scripts/power_block.sh: line 337: echo: write error: No space left on device
    FAIL  ir-maps (0 s)
    signoff: 12 passed, 2 failed

The machine's disk filled during the block power step, with the build
folders of earlier runs, and both remaining steps stopped on it. Nothing in
the project caused it. The old folders were removed, and the two steps ran
again in R6's build folder with the same commands, ``make
power-compare-block POWER_JOBS=8`` and ``make ir-maps grid-current
IR_MAPS=build/ir_maps``::

    pass  power-compare-block (3459 s, with ir-maps)
          The virus run draws the most in every part and in total: 221.796 mW,
          against 111.288 mW for test=speed_grade,period_ns=0.888 (99.3% more)
    pass  ir-maps
          VDD: 1.25 x (2.432 + 6.367) mV = 11.00 mV against 3% of 0.7 V = 21.0 mV: pass
          VSS: 1.25 x (2.516 + 5.951) mV = 10.58 mV against 3% of 0.7 V = 21.0 mV: pass

With these, all 14 steps passed. The runs of the bench power steps at 888 ps
are the speed grade's run, which the scripts take from the bench list like
every other. On the tile it draws 12.918 mW and on the whole block 111.288
mW, the most of any run after the virus, because its four tests run at the
faster clock. The virus stays the highest in every part, as the requirement
asks, at 943 ps.

Both DEFs came out equal to those of T17 and P31, line for line, and each
sign-off run's record check found every recorded figure within 2% of
``runs/signoff.csv``. In the tile's mutant check, control mutant 100 was set
aside by sign-off's rule where the run before the release had proved it
equivalent, because its proof did not finish. The caught count is the same.

.. list-table:: R6 against the figures in the README (runs T17 and P31)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - README
     - R6
   * - tile setup at SS, hold at FF, shift setup at SS
     - +48.9, +7.0, +4,304 ps
     - +48.9, +7.0, +4,304.1 ps
   * - top setup at SS, hold at FF, shift setup at SS
     - 0 (latch), +4.9, +870.9 ps
     - 0 (latch), +4.9, +870.9 ps
   * - setup at flip-flops and clock gates, sign-off and flat
     - +12.5, +21.6 ps
     - +12.5, +21.6 ps
   * - flat timing, every mode and corner
     - passes; hold at FF +2.2 ps
     - passes; hold at FF +2.2 ps
   * - insertion of ``clk_core``, ``clk_cfg``, skew over the tiles (SS)
     - 579.4, 576.2, 80.5 ps
     - 579.4, 576.2, 80.5 ps
   * - tile utilization
     - 51.2%
     - 51.2%
   * - die areas
     - 10,597 and 102,475 um2
     - 10,597.3 and 102,475.2 um2
   * - SLVT share
     - 7.7%, 3.8%
     - 7.7%, 3.8%
   * - static drop at virus power, tile and top
     - 0.359%, 0.910%
     - 0.359%, 0.910%
   * - both levels at 1.25 times virus power
     - 1.57% (11.0 mV)
     - 11.00 mV and 10.58 mV
   * - virus power of the block (sign-off)
     - 217.6 mW
     - 217.59 mW
   * - tile bench power: virus, next run, sustained
     - 26.2, 12.9, 12.1 mW
     - 26.186, 12.918, 12.091 mW
   * - top's own cells: virus, next run, sustained
     - 13.0, 8.1, 6.5 mW
     - 13.034, 8.147, 6.530 mW
   * - whole block: virus, next run
     - 221.8, 111.3 mW
     - 221.796, 111.288 mW
   * - instances: tile, top, block
     - 32,664, 27,518, 288,830
     - 32,664, 27,518, 288,830
   * - throughput of the sustained run
     - 400.17 Gb/s
     - 400.17 Gb/s

CI
--

A fresh clone of bc7fffc, run by ``.ci/run`` with an empty HOME, passed 7
of 7 steps in 1,292 s, beside R6's block power step on the same machine.
The landing of release 1.2 had passed CI in 1,037 s. The bench's run at
888 ps adds to the front steps, and the queue check now derives both
periods (73 to 102 s against 68 s). The step times::

    pass  tile-front (140 s)
    pass  top-front (487 s)
    pass  tile-flow (63 s)
    pass  top-flow (296 s)
    pass  tile-early (91 s)
    pass  top-early (113 s)
    pass  queue-bound (102 s)
    ci: 7 passed, 0 failed

Proofs of the mutants that change no output
-------------------------------------------

Tile mutants 31 and 91 (one change drawn twice), 98 and 99, and top mutant
27, whose change lies inside tile 0, were proved to change no output of the
tile, and so none of the top (``make mutant-proofs``, after commit 73f4bed).
Each patch in ``tests/cases/mutants`` makes the mutant in a copy of the RTL.
Both designs start from all zeros with every input free, ``scan_en`` held at
0 and each clock gate taken as the enable of its registers, and every output
is compared in every cycle. A combinational step first shows that the
mutant can differ only through the net that it changes, and ABC's ``pdr``
then shows that this net never differs from the original's. For mutant 27
the net does differ, in cycles that load no valid second word, so the proof
shows that the two enables agree whenever a valid word is loaded and keeps
the registers behind them in two copies.

.. list-table::
   :header-rows: 1
   :widths: 16 22 24 38

   * - mutant
     - verdict
     - time
     - log
   * - tile 31 and 91
     - proved equal
     - 863 s
     - ``Property proved. Time = 765.51 sec``
   * - tile 98
     - proved equal
     - 1,490 s
     - ``Property proved. Time = 1412.64 sec``
   * - tile 99
     - proved equal
     - 1,576 s
     - ``Property proved. Time = 1446.19 sec``
   * - top 27
     - proved equal
     - 913 s
     - ``Property proved. Time = 0.14 sec``, then ``Property proved. Time = 769.44 sec``
   * - control (tile mutant 16 of R5)
     - counterexample
     - 97 s
     - outputs differ at cycle 15 (``out_valid``, ``evt_bytes``)

The equivalence checker was run first on each mutant's synthesized netlist
against the original RTL. It ended undecided on every one (``INCONCLUSIVE
(exit 2): budget-exhausted``, after 1,107 to 1,394 s of its 1,500) and gave
``NOT-EQUIVALENT`` on the control. A first try of ABC's ``dsec`` on the two
whole designs was undecided after 934 s. The control first suggested,
``second_valid`` inverted in the same expression, turned out to change no
output either (its ``pdr`` proof took 1,426 s), so the control is a mutant
that the bench catches. These proofs are the project's own. Sign-off's
mutant check still lists the five as survivors, since its own proof does
not finish.

Not checked
-----------

The proofs take about two hours and are not part of CI or ``make
signoff``. The grade's own sign-off was not run, since its limits are not
part of the project. Coverage and gatesim were judged only by the release
runs above.
