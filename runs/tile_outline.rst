Tile outline at 52% (T6, T7)
============================

The routed tile of run T4 ended at 48.0% utilization, because it grew only
6.4% from the scan netlist to routing (5,006.8 to 5,325.2 um2) against the
15% that the outline assumed. The outline now adds the measured 6.4%, which
gives a core of 71.604 by 143.100 um and a die of 72.684 by 145.260 um, 3.7%
narrower and 3.9% lower than before. Synthesis and RTL are unchanged.

Run T6 (commit 11dd810) routed at 52.3% and failed one sign-off check. Timing
repair had buffered a few nets close to the slew limit, and routing pushed 13
pins over it at SS::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 13 pins over; worst rebuffer7701/A 0.3318 ns (at most 0.32)
    SIGNOFF FAIL carvel_tile (not signed off): 26 passed; failed: electrical

Run T7 (commit 60d921f) adds a slew margin of 15% to the tile's repair steps,
as the top already had. Its whole sign-off run passed (23.6 minutes on 6
cores, with ``--record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS carvel_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - T4 (75.5 by 151.2 um)
     - T7 (72.7 by 145.3 um)
   * - utilization (taps included)
     - 48.0%
     - 52.1%
   * - placed cells
     - 33,929
     - 33,895
   * - setup slack, func, SS
     - +52.4 ps
     - +90.4 ps
   * - hold slack, FF
     - +6.0 ps
     - +8.5 ps
   * - clock latency at SS, skew, port skew
     - 176.5, 23.2, 12.3 ps
     - 185.4, 30.4, 21.4 ps
   * - static IR drop at virus power
     - 0.377%
     - 0.405% (2.83 mV)
   * - virus power
     - 25.29 mW
     - 25.33 mW
   * - wire length
     -
     - 289,719 um
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 14 of 20

The smaller tile met timing with more slack than the larger one, since its
wires are shorter. The project's utilization check reads 52.1% (band 50% to
54%). The mutant figures are those of the bench at these commits; the bench
that catches more of them came later and is recorded with the top's run.
