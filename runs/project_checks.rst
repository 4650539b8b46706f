Project checks on the signed-off layouts (T7, P9)
=================================================

These are the checks of targets that the sign-off command does not measure,
run on the layouts that it signed off: the tile of run T7 and the top of run
P9, with the parasitics that the sign-off runs extracted. Each check was also
run on its bad inputs and failed there (``make checks-selftest``,
``flat-selftest``, ``shift-selftest``).

Flat timing (``make flat-timing``), the top's netlist with the eight tiles'
netlists, each mode and corner in a session of its own::

    func SS  setup +0.0 ps, 0 failing  hold +26.3 ps, 0 failing  PASS
    func TT  setup +50.2 ps, 0 failing  hold +15.1 ps, 0 failing  PASS
    func FF  setup +132.4 ps, 0 failing  hold +8.5 ps, 0 failing  PASS
    shift SS  setup +872.8 ps, 0 failing  hold +26.3 ps, 0 failing  PASS
    shift TT  setup +896.2 ps, 0 failing  hold +15.1 ps, 0 failing  PASS
    shift FF  setup +908.6 ps, 0 failing  hold +8.5 ps, 0 failing  PASS
    Flat timing: PASS

The 0.0 ps at SS is the lockup latch after the last tile, which borrows
time. Flat, the port budgets count from the mean arrival over every
register, tiles' included, so port paths read differently from sign-off,
which sees the tiles only as models.

Clock insertion and skew (``make clock-insertion``), late arrivals from the
``clk_core`` pin::

    func SS  clk_core 540.4 ps  clk_cfg 541.0 ps  tile skew 44.2 ps, tile inputs 12.0 ps  PASS
    func TT  clk_core 419.3 ps  clk_cfg 409.7 ps  tile skew 38.9 ps, tile inputs 10.6 ps  PASS
    func FF  clk_core 356.4 ps  clk_cfg 336.0 ps  tile skew 35.9 ps, tile inputs 10.0 ps  PASS
    Clock insertion: PASS

Shift simulation (``make shift-sim-tile``, ``make shift-sim-top``) of the
routed netlists in four states::

    shift: PASS, 8 chains, lags add up to 7037 scan flops
    shift: PASS, 8 chains, lags add up to 59605 scan flops

``make checks``::

    Check SLVT carvel_tile: pass (6.7%, 2,269 of 33,895 cells, limit 28%)
    Check SLVT carvel_top: pass (3.7%, 1,355 of 36,970 cells, limit 28%)
    Check block instances: FAIL (8 x 33,895 + 36,970 = 308,130, 1.407 of the estimate of 219,000, limit 240,900)
    Check channel u_tile_0 to u_tile_1: pass (5.076 um, limit 10 um)   (and the six others alike)
    Check utilization carvel_tile: pass (52.1%, 5,343.5 of 10,246.5 um2 of rows, target 52%, band 50% to 54%)

The four-state reset runs (the RTL and the synthesized top, resets low from
time zero and after four idle cycles) found every control output known in
all 64 judged cycles after release (56 of 56 checks).

The instance count is the one miss. Its check allows 10% over the
requirement's figure of about 219,000, and the block has 41% more. It stands
on the pending list with its causes.
