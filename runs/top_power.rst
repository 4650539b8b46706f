Bench power on the routed top (P10)
===================================

``make power-compare-top`` simulates every bench run with the top's RTL
replaced by the routed top netlist of run P9 (the tiles stay RTL), records
the activity of the top's own cells over each run's window, and computes
their power at TT from the routed netlist and its SPEF. The tiles are linked
by their abstract and typical model, in a copy whose output arcs start at
``rst_n`` rather than ``clk_core``, because the power analysis does not pass
activity through a model's clock-to-output arcs and left the cells behind
the tiles' outputs idle (87.2% of pins with activity before the change, 100%
after). The run fails unless the virus run is the highest, and its self-test
fails it on a swapped, a missing and a sparse activity file.

.. list-table:: Power of the top's own cells (mW, TT)
   :header-rows: 1

   * - run
     - power
   * - ``+test=virus``
     - 14.209
   * - ``+test=overflow``
     - 9.066
   * - ``+test=queue``
     - 8.679
   * - ``+test=random +seed=7``
     - 6.952
   * - ``+test=random``
     - 6.908
   * - ``+test=policy``
     - 6.811
   * - ``+test=sustained``
     - 6.744
   * - ``+test=core_reset``
     - 6.707
   * - ``+test=frames``
     - 6.612
   * - ``+test=cfg_reset``
     - 6.236
   * - ``+test=protocol``
     - 6.160
   * - ``+test=registers``
     - 5.500

The virus draws 56.7% more than the next run and about twice the sustained
400G mix. The wires driven by the tiles' outputs are booked to neither level,
since the tile's model carries no power. A separate reading put them near
0.70 mW in the virus run and 0.36 mW in the overflow run, which does not
change the order. Glitches are not counted, as at the tile. The same script
on the tile (``make power-compare``, on the tile of run T7) gave the virus
25.94 mW against 12.37 mW for the next run.
