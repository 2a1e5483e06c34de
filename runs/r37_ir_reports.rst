r37 IR reports: both workloads, power by class and tap currents
================================================================

``make check-ir ir-reports`` ran on r37's final databases in the release
clone (commit 90eaa56), into a folder of its own, once the top's sign-off
had written its power table. ``check_ir.py`` solves each level's grid with
the kit's sheet and via resistances at 1.25 times the workload's power, and
adds a lane's own worst drop to the top's drop at its pins.

Drop by level and workload
--------------------------

::

    level      rail workload      power mW   drop mV  scaled %
    rcc_lane   VDD  functional       32.72      1.03     0.107
    rcc_lane   VSS  functional       32.72      0.66     0.069
    rcc_lane   VDD  shift           139.29      4.55     0.474
    rcc_lane   VSS  shift           139.29      4.33     0.451
    pelmo_rcc  VDD  functional      180.56      3.26     0.340
    pelmo_rcc  VSS  functional      180.56      3.43     0.358
    pelmo_rcc  VDD  shift           726.59     22.30     2.323
    pelmo_rcc  VSS  shift           726.59     22.94     2.389
    IR FAIL: VDD 2.323%, VSS 2.389%

The functional workload passes (0.34% and 0.36% against 2%). The shift
workload misses by about a third of a point on both rails, as in r35 (2.35%
and 2.40%). The maps are ``runs/pelmo_rcc_ir_r37_shift_vdd.png``,
``..._shift_vss.png``, ``..._functional_vdd.png`` and
``..._functional_vss.png`` (``scripts/ir_map.py``).

Where the shift drop lies
-------------------------

``scripts/ir_split.py`` at the top's worst cells::

    VDD: worst cell max_cap5342 at (3789.6, 1076.8), 22.30 mV at its pin
      above it: TopMetal2 7.32 mV (35 um off), TopMetal1 8.12 mV (25 um off), Metal5 8.80 mV (25 um off), Metal4 11.82 mV (25 um off), Metal1 22.30 mV
    VSS: worst cell _71938_ at (3936.5, 1126.3), 22.94 mV at its pin
      above it: TopMetal2 7.21 mV (49 um off), TopMetal1 7.46 mV (32 um off), Metal5 8.04 mV (32 um off), Metal4 10.56 mV (32 um off), Metal1 22.94 mV

As in r35, about half of the drop lies between Metal4 and the cells' Metal1
pins in the middle of the spine, and a third in the TopMetal2 straps and
taps.

Shift power by class (mW)::

                       rcc_lane   pelmo_rcc (own cells)
    clock tree            14.14         7.69
    flops                 26.48        18.36
    combinational         96.49       143.40
    macros                 2.18         0.00
    total                139.29       169.44   (the four lanes as analysed: 557.15)

Every SRAM enable of the lane (42 pins, BIST ports included) is held at 0 in
shift.

Tap currents
------------

``scripts/tap_currents.py``, before the 1.25 scaling. Each rail's six taps
carry 150.5 mA in the functional workload and 605.5 mA in shift. The busiest
tap is VSS's at (1341, 1943.63) um with 121.86 mA in shift (20.1%); the
centre taps carry the least (73.7 to 91.1 mA in shift) because each meets
only two branches of the grid.

Not checked: the lane's IR was not split by layer beyond the worst cell, and
the maps were drawn for the top only.
