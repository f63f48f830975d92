Static IR drop at the park store
================================

The whole run of commit 95c9235 passed the IR check of the A-step with 2.93% of drop against
the 3% limit, and did not measure the B-step, which runs the same grid 4.2% faster. The
sign-off run's voltage tables (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in its folder)
show that the worst point is not a region of the grid but one instance::

   VSS  u_park.u_store.u_macro   20.5 mV   (215.6, 31.6)
   VSS  next worst instance       9.1 mV   (224.0, 34.0)
   VDD  u_park.u_store.u_macro   16.5 mV
   VDD  next worst instance       7.4 mV

Read over 20 um tiles, the VSS drop was 2 to 9 mV everywhere else in the block, with the bank
SRAMs at 7.0 to 7.9 mV and the map SRAMs at 8.0 and 8.7 mV. The park store, 14.6 x 6.0 um,
drew 3.8 mW in the workload (the specification's 0.8 mW plus what its Liberty view gives at
the workload's activity). Its M4 supply pins reach the M5 straps over it, but at 6 um of
height it lies under a single M6 strap of each rail, and the current then ran along that strap
for up to 10 um to the nearest M7 strap (M7 was at a 20 um pitch). The largest branch currents
of the run were on those two M6 segments (1.5 mA each).

The B-step logic draws about 4% more, so the same grid would have read about 3.0%. The fix
belongs to the A-step grid, which the ECO keeps. M7 straps now run at 10 um, half the pitch of
M8 and M9, across the whole core, so that no point of an M6 strap is more than 5 um from an M7
strap. The feed points stay where the chip's bumps would be (one bump of each rail every 40 um
across and 50 um up).

Before committing the change, the grid alone was analysed on the floorplan of the same commit
with the park store as the only load at 3.83 mW (OpenROAD's ``analyze_power_grid`` with bumps
at the same pitch, outside the sign-off command). The park store's own share of the drop fell
from 17.1 to 10.0 mV on VSS and from 14.9 to 8.4 mV on VDD. A second
variant, a separate macro grid over the park store with dense M5, M6 and M7 straps, left the
macro grid unconnected to the core grid and was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - M7 at 20 um
     - M7 at 10 um
   * - park store alone, VSS, grid-only analysis
     - 17.1 mV
     - 10.0 mV
   * - A-step, sign-off, VDD and VSS
     - 2.36% and 2.93% (20.5 mV), whole run of 95c9235
     - 1.57% and 2.04% (14.3 mV), release run of 47b5e3a
   * - B-step, sign-off, VDD and VSS
     - not measured
     - 1.62% and 2.11% (14.7 mV), release run of 47b5e3a

The M7 straps take about 16% of the M7 tracks instead of 8%. The centre channel's M7 use in
the first global route, which holds no capacity back, rose from 58.6% to 63.8% (own bound 70%), on the layouts of commits aa8e1b3 and 2db9499.

The park store's supply pins are still the worst point of both rails in the release run, with
the next worst at map 1 on VSS (8.2 mV) and bank 5 on VDD (5.2 mV), read in the unfinished run
of commit 926bcd7 on the same grid.
