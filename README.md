# pelmo-rcc

pelmo-rcc is the reference color comparator of a packaging-press inspection
ASIC. It converts the prepress reference (CMYK plus one spot ink) through a
7-node-per-axis device-link table to the camera's RGB, blurs it like the
camera's optics, and compares it with every camera pixel in CIE Lab, at two
pixels per cycle of a 100 MHz pixel clock. It also summarizes every tile and
refits its table from flat, defect-free tiles. The block targets IHP SG13G2
as four hardened lane partitions (`rcc_lane`, four SRAMs each) and a top
(`pelmo_rcc`) that holds the stream distributor, the result merger, the
AHB-Lite slave and the refit engine.

![routed rcc_lane](runs/rcc_lane_routed.png)

*The lane `rcc_lane` routed, ECO'd and filled (run r27, 4,003.68 x 740.88 um):
the four SRAMs along the north edge with Metal5 straps over them, the rows
beyond the line buffer at the west end, the logic strip below the SRAMs, the
TopMetal1 straps every 75.6 um, and the 1,060 signal pins gathered at the east
(root) end of the south edge. Drawn from the final DEF by `flow/lib/image.py`.*

![routed pelmo_rcc](runs/pelmo_rcc_routed.png)

*The top `pelmo_rcc` of run r34 (8,047.20 x 2,010.96 um, spine 529.20 um): four
lanes around the spine, drawn as their abstracts, the top's logic in the
middle of the spine with the refit engine at the centre, the stream and
result port nets crossing the lanes on TopMetal1 at the die's centre (with
their sideways runs next to the north pins), and the router's leftovers (red)
at both ends of the top's logic. Its route is not clean (16,818 router
violations after two rounds).*

## Status

The design is **not signed off**. Figures are from the run they name, and
`runs/README.rst` gives each run's commits. The latest runs are r34's (record
`runs/r34_port_buffers.rst`): both levels built from an empty `build/` at
eight threads, the lane from the scripts of commit 1392347 and the top from
those of 79ed1f6, and both signed off with `signoff run --record`. The top's
run left out DRC, which ran at the same time as a run of its own (`--only
drc`), to end within the session. The commits after 79ed1f6 change the RTL
(the AHB slave's reset synchronizer), the power grid, the lane's pins and
the checks, and have not been built: the next build of both levels starts
from them. A clean clone of commit 501ed92 passed CI (`.ci/run`, empty
HOME, 12 of 12, about 19 minutes); the commits after it change this README,
the integration notes and the run record only.

- Lane (r34): SIGNOFF OPEN with the figures of r27 and r33 to the last digit,
  so the lane is reproduced from its scripts; open on setup, hold, slew and one
  clock branch's slew.
- Top (r34): the routed top of this run, with every port buffered, the stream
  and result ports' buffers in the spine under their pins, the test controls
  repaired, the Metal3 reserve at 0.15, the fill kept off the lanes and the
  lanes' own abstract in the final database. Against r33: global route 3,270
  gcells over capacity (r33: 7,681; spine 736 against 4,313); macros now pass;
  LVS faults at the lanes 42 (r33: 857,538); DRC 2,344 markers (r33:
  344,000, almost all fill over the lanes); slew 61 pins, worst 1.26 ns (r33:
  167, 2.61 ns); port buffers pass; antennas 61 nets. Still open: setup
  -2.58 ns (the refit prediction), hold -0.79 ns at slow in shift and capture
  and port skew 1.45 ns under `clk_shift` (the fabric tree clocked 1.4 ns
  before the pixel tree on the extraction, though balanced on the placement
  estimate), output hold -0.20 ns on `ahb_hrdata`, func hold -0.08 ns at
  fast, the router's leftovers (16,818 after two rounds), 1,296 LVS shorts
  from them, and the levels check (the lane is OPEN).
- IR drop: `check_ir.py` used the platform's wire resistances stored in the
  databases (Metal1 ten times the kit's sheet resistance, vias a tenth of the
  kit's), so r33's 15.6% and 19.1% in shift are not measurements. With the
  kit's values, r34's placed databases drop 6.93% (VDD) and 7.50% (VSS) in
  shift on r34's grid. The grid now committed (30 um TopMetal2 straps over 62%
  of the die, 30 um taps, dense TopMetal1 in the lanes outside the top's
  corridor) gave 1.93% and 2.05% in a trial on the same databases, still over
  the top's 1.0% share in the spine's middle. Not yet built. On r34's final databases
  the check now gives 9.47% and 9.51% in shift and 1.03% and 1.07% in the
  functional workload.
- Refit prediction: the engine's carry-save restructure, proven equal to the
  frozen engine by Yosys, is in the RTL. Its synthesis-level gain (about
  0.9 ns) leaves an estimated routed miss of about 1.7 ns, and no layout has
  been built from it. Its mutant run catches 26 of 30 with the testbench's
  rounding-point samples (below).
- RTL freeze is **declared** at commit d194291; two changes after it (below).

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -1.85 ns, 593 of 12,311 endpoints, TNS -183 ns (func); output ports -0.55 ns | r34 sign-off (as r27 and r33) |
| lane hold, fast corner | >= 0 | -0.091 ns, 137 endpoints (scan data pins), every mode | r34 sign-off (as r27 and r33) |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 165 pins over 1 ns at slow (worst 1.94 ns); 5 SRAM outputs over their 64 fF pin limit; two gated clock roots at fanout 32 and 16 | r34 sign-off (as r27 and r33) |
| lane clocks | 0.5 ns port skew, 150 ps clock slew | port skew passes; clock slew 345.5 ps at typical on 16 pins of `u_blur.seam_lo_column` | r34 sign-off (as r27 and r33) |
| lane routing, LVS, antennas | clean | clean | r34 sign-off |
| lane DRC | clean | clean, the kit's extra rules included (density not checked by the command; the SRAMs are the kit's black boxes) | r34 sign-off |
| lane netlist simulation, power | pass | pass; 32.8 mW in the workload | r34 sign-off |
| lane IR | the lane's 0.6% share | passes | r34 sign-off |
| scan shift through every chain | every flop shifts | pass: lane 2,969 and 2,970 flops; chip, ten chains, 28,722 flops, longest 2,970 | `check_scan_shift.py` on r34's final netlists |
| partition utilization | 52% +- 1 point | 52.40% (1,000,727 um² of cells) | `sta_checks.py outline` on r34 |
| hold buffers | under 10% of cell area | lane 0.98%, top 5.92% | `sta_checks.py hold-area` on r34 |
| mutants | 85% (control 70%) | pass at both levels; top survivors 6, 13, 17, 21 and control 111 (13, 17 and 111 argued equivalent, 6 equivalent at CYCLES_PER_PIXEL 2 only, 21 seen only in shift); lane survivors 7, 27 and control 105 (argued equivalent) | r34 top sign-off; lane bench run of e197efa |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -2.58 ns, 386 endpoints, TNS -405.7 ns: the refit prediction | r34 sign-off |
| top hold | >= 0 | func -0.08 ns at fast (13 endpoints); shift and capture -0.79 ns at slow (237 endpoints, AHB held write data into the pixel domain); output hold -0.20 ns on `ahb_hrdata` | r34 sign-off |
| top clocks | 0.6 ns port skew, 150 ps clock slew | port skew 1.45 ns at slow in shift and capture (the fabric tree 1.4 ns early on `clk_shift` on the extraction) | r34 sign-off |
| top slew, port buffers | 1 ns; a buffer at each port | 61 pins over at slow (worst 1.26 ns); every port buffered | r34 sign-off |
| top global route | no overflow | 3,270 gcells over capacity after ten rounds (736 in the spine, 2,533 sideways turns of port nets over the lanes; r33: 7,681) | r34 |
| top detailed route | clean | 16,818 violations after two rounds (r33: 16,675) | r34 sign-off |
| top antennas | none | 61 nets, worst cumulative ratio 607 | r34 sign-off |
| top LVS | clean | 1,296 shorts from the router's leftovers; 42 faults at the lanes' edges (r33: 857,538, the fill over the lanes) | r34 sign-off |
| top DRC | clean | 2,344 markers, all on the router's leftovers (r33: 341,743 more from the fill over the lanes) | r34 sign-off (`--only drc`) |
| top macros | the lane's own views | pass: the final database carries the lane's hand-off abstract | r34 sign-off |
| top netlist simulation, power, IR, crossings | pass | pass | r34 sign-off |
| levels check | every level signed off | open: the lane's run is OPEN (slack, clocks, electrical), so the top's levels item fails on it | r34 |
| IR drop, levels added, 1.25 x heavier workload | 2% per rail | functional 1.03% (VDD) and 1.07% (VSS), pass; shift 9.47% and 9.51%, MISS: 835 mW in shift, the top's worst drop 91 mV in the middle of the spine, the lanes about 33 mV at their pins (with the kit's resistances; r33's 15.6% and 19.1% used the platform's) | `check_ir.py` of 08cb456 on r34's final databases |
| flat timing across the levels | every mode and corner | func setup -2.11 ns, hold misses in every mode (worst capture -1.16 ns at slow), all in the top's own paths; the worst lane-crossing paths pass (+0.14 ns hold at fast); 1,840 nets without parasitics | `sta_checks.py flat` on r33; not run on r34 |
| port-register clocks | 0.6 ns | top `clk_shift` skew 1.67 ns at slow; lanes in capture +0.79 to +1.37 ns at slow from the top's mean | `sta_checks.py port-clocks` on r34 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,483 | r34 scan check |
| four-state reset | no control output unknown after reset | pass, 9 outputs | `check_reset.py` on r34 |
| shift stagger | neighbouring groups 3 ns apart at slow | pass, worst 3.39 ns (span 18.8 ns) | `sta_checks.py stagger` on r34 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| outline | 4:1 | 8,047.20 x 2,010.96 um (4.002:1), 16.18 mm² (ceiling 16.4 mm²) | r27 floorplan, kept in r34 |
| channel between partitions | at most 40 um | 39.84 um | r27 floorplan, kept in r34 |
| RTL coverage | 90% lines and branches | pass (r33: 100% lines, 99.6% branches) | coverage item of r34's top sign-off |

## RTL freeze

RTL freeze is declared at commit d194291 (assertion code and one bench test,
from the top's netlist simulation). Later RTL changes need a reason from a
report, a review or a failing test. Two changes have been made since: the
AHB slave's reset synchronizer, and the refit arithmetic with the reports of
r27 and r33 as its reason.

The AHB slave's `clean` flop was cleared by the `rst_pixel_n` pin itself,
and a fall of the pin next to a `clk_fabric` edge could split the slave's
decisions and hang the bus (the hazard in the specification's Clocks and
resets, case E of the design review). `make check-ahb-split` failed on it,
and `clean` is now cleared synchronously through a two-flop synchronizer in
`clk_fabric`. No layout has been built from
this RTL yet, so the figures in this file are of the RTL before it.

The refit prediction is the one path that RTL could still shorten, and no
register can go into it. The engine writes the table in a fixed write slot,
and one more register in the loop from the factor registers through the five
products, their sum and the error would move the write to the next slot,
12 cycles after the sample register against the 10 that the statement of
work allows. In r24 the loop's registers spread over 2.8 mm (-5.80 ns); with
the engine fenced in r27 it misses by 2.78 ns, and about 9.2 ns of the path is
logic, so placement alone will not close it. The engine now takes the error
from the five products in carry-save adders and one adder per channel, with
no subtractor, and each product from a multiplier of its own
(`rcc_refit_multiplier`), with every register's next state as before
(specification, Refit arithmetic). `make -f flow/refit.mk refit-equiv`
proves it equal to the frozen engine. In the synthesis-level estimate of
`make -f flow/refit.mk refit-timing` (the engine alone, repaired as the flow
repairs it, 5 fF on every net) the prediction went from -0.31 to +0.63 ns.
The same estimate put r33's engine 2.3 ns above its routed figure, so the
routed top will likely still miss by about 1.7 ns; it has not been rebuilt
with the change. Its first mutant run caught 25 of 30, one short of the
bar, because a partial product of one multiplier stuck at 0 moves the
prediction only when the sum lies on a rounding point, where no refit sample
of the testbench landed. `+test=refit_lanes` now has a frame of such samples
(doc/verification.rst, Refit rounding points). With it the bench passes 17 of
17, `make coverage` passes (99.4% of lines, 98.2% of branches) and the mutant
run catches 26 of 30 (control 19 of 20) with the same survivors as r33.

The outline that 52% lane utilization and the 4:1 ratio give from the measured
areas: r27's routed lane holds 1,000,727 um² of cells, which at 52% and with
the SRAMs' 1,056,448 um² needs a core of 2,980,923 um². With the planned spine
of 540 um and a 40 um channel that is a lane of 4,023.84 x 740.88 um (98 row
pairs) and a die of **8,087.52 x 2,018.52 um, 16.33 mm²** (ratio 4.007, spine
536.76 um). The built r27 die is 8,047.20 x 2,010.96 um (16.18 mm²), whose lane
is at 52.40%.

The spine grew from r24's 363 um to 529 um because the top's cells and every
lane net meet in its middle 3 mm. The lane got 38 um lower for it, and its strip
under the SRAMs routed only once its global placement ran without cell padding
(r26 against r27).

What is closed: the specification (doc/), the refit protocol models (`make
model`), the RTL of both levels with the testbench (17 of 17 items on the RTL,
6 of 6 for the lane), netlist simulation at both levels, coverage in CI,
mutants of both draws, the constraints of all three modes, the flow of every
stage from synthesis to GDS, views and abstract at both levels, the lane's
utilization, DRC, routing, LVS, antennas and IR, the top's placement, grid,
power, IR and crossings, the scan chains through both final netlists, the
four-state reset, the stagger, hold-buffer area, and the project's own checks
with their self-tests in CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`
(record r34): the top's route (3,270 gcells over capacity after global route,
most of them sideways turns of the stream and result port nets over the lanes
near the die's edge, whose cause is not found; 16,818 router violations), its
LVS shorts, DRC markers and antennas on the router's leftovers, the refit
prediction path (the carry-save restructure is in the RTL, not yet built),
hold and port skew at the top under `clk_shift` (the fabric tree's balance is
struck on the placement estimate and comes out 1.4 ns early on the
extraction), the shift-mode IR drop (a new grid is committed and tried on
placed databases, not built), the lane's setup, hold, slew and one clock
branch, the levels check, timing repair by ECO on either routed level, the
tester's strobe window for lane 3's chains (the stagger moves group 4 by 12.3
ns between the corners), and `make signoff` as one command from an empty
`build/`, which has not yet run to its end (r34 ran the builds and sign-off
runs as separate commands, the top's DRC beside the rest).

## Using it

The tools come from the machine: OpenROAD, Yosys with read_slang, Verilator,
KLayout, tclsh and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off. `make model` installs Debian's `rumur` if
it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the CI test: function sign-off (lock, design, bench, mutants), coverage and its self-test, the lane through placement, the top's floorplan and grid, the self-tests of the project's checks, the AHB slave's split-reset check, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from synthesis to GDS and views, `signoff run` on the lane beside the top's build, then on the top (at `-j 2`, for memory), the top's levels check again once both have ended, and `make -k checks`; a summary line a step in `build/signoff/summary/` |
| `make checks` | the project's checks on the built levels: scan shift through every chain, four-state reset, flat timing, outline and utilization, stagger, hold-buffer area, port-register clocks, IR drop of both workloads, and the proof of the false paths inside one clock (`check-exceptions`) |
| `make check-floorplan-selftest`, `make bench-cycles3` | the floorplan check on inputs it must fail; both levels' bench runs on the RTL built at CYCLES_PER_PIXEL 3, outside sign-off |
| `make checks-selftest`, `make coverage-selftest` | each check run on inputs it must fail |
| `make coverage` | RTL line and branch coverage of the bench runs (Verilator) |
| `make check-ahb-split` | the AHB slave with `rst_pixel_n` falling next to every `clk_fabric` edge of an access, the flops of that edge taking either side of the fall at random (`tb/ahb_reset_split_tb.sv`) |
| `make lane-place`, `make top-place`, `make lane-final`, `make top-gds` | the flow of one level up to a stage, into `build/<level>/` |
| `make lane-views` | the lane's Liberty views, one corner per session |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC with a manifest, from a finished build, in `build/handoff/` |
| `make shift-reports` | shift and capture timing of both levels and flat, the paths between shift groups and the port registers' clocks, in `build/reports/shift/` |
| `make model` | the refit Murphi models, outside CI |
| `signoff run signoff/pelmo_rcc.toml --only design,bench` | the testbench as sign-off runs it |

`build/` is a link to a cache folder, made by hand, so that a clean clone and
CI start empty. Every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | top-level testbench, its reference model, the refit Murphi models |
| `constraints/` | SDC by level and mode, and the flow SDC of each level |
| `flow/` | the Tcl flow library and the per-level setup, floorplan, grid, clock and ECO scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | CI and the project's own checks |
| `doc/` | specification, interface, lane contract, constraints, flow, refit model, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
