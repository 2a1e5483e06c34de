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

*The top `pelmo_rcc` of run r33 (8,047.20 x 2,010.96 um, spine 529.20 um): four
lanes around the spine, drawn as their abstracts, the top's logic in the
middle of the spine with the refit engine at the centre, the stream and
result port nets crossing the lanes on TopMetal1 at the die's centre, and the
router's leftovers (red) at both ends of the top's logic. Its route is not
clean (16,675 router violations after two rounds).*

## Status

The design is **not signed off**. Figures are from the run they name, and
`runs/README.rst` gives each run's RTL and flow commits; this text is from the
commit that adds it. The latest whole sign-off runs are r33's (record
`runs/r33_first_full_pass.rst`): both levels routed to GDS and through
`signoff run --record` in every mode, with DRC and the levels check, and the
project's checks on both final netlists. A clean clone of commit 6ef2df5 passed CI (`.ci/run`, empty HOME, 10 of 10, 23 minutes); the commits after it change `scripts/signoff.sh`, which CI does not run, this README and a record.

- r33 is the first whole pass of both levels together. It ran in a clean
  clone at commit e07705b, whose lane was built by `make signoff` (r31) and
  whose top was resumed from global route; the steps of `scripts/signoff.sh`
  then ran one by one rather than side by side, since the top's run alone
  needs about 35 GB (its first attempt beside the lane's run was killed for
  memory). `scripts/signoff.sh` now runs the lane's and then the top's run,
  the top's at `-j 2`, as r33 did; `make signoff` as one command from an
  empty `build/` has not yet run to its end.
- Lane (r33, the same database as r27): SIGNOFF OPEN, 25 items passed, DRC,
  LVS, routing, antennas and IR among them; open on setup, hold, slew and one
  clock branch's slew.
- Top (r33): SIGNOFF FAIL, 21 groups passed (bench, gatesim, coverage 100% lines and 99.6% branches, mutants, power, IR, crossings, placement and grid among them); `macros` and `clocks` failed with no pending row, since both were new (rows added since). Open on setup (the refit prediction), hold in
  shift and capture (the AHB slave's registers clocked 1.5 ns early under
  `clk_shift`), port skew, slew, port buffers, antennas, the unfinished route
  (global route 7,681 gcells over capacity, 16,675 router violations), LVS,
  DRC, the levels check, and the lane master's Metal5 obstruction (`macros`,
  which fails: the top reads the lane without it so that global route can use
  TopMetal1 over the lanes).
- Found by r33: the top's metal fill put 597,731 Metal5 shapes over the
  lanes, because `density_fill` ignores the top's own blockages that stand in
  for the lanes' Metal5 obstruction; LVS found 857,538 faults at and over the
  lanes. Commit 47c4d31 takes fill out near those blockages (a trial on r33's
  ECO database removed all 597,731 and left none within a micron of a lane);
  it has not been run through sign-off.
- IR drop with the levels added, 1.25 x the heavier workload: the functional workload 1.52% (VDD) and 0.98% (VSS) passes; the heavier, random-fill shift, gives 15.6% and 19.1% against 2%, mostly the top's own drop in the spine's middle (`check_ir.py` on r33; r27: 12.0% and 14.3%).
- RTL freeze is **declared** at commit d194291 (below).

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -1.85 ns, 593 of 12,311 endpoints, TNS -183 ns (func); output ports -0.55 ns | r33 sign-off (as r27) |
| lane hold, fast corner | >= 0 | -0.091 ns, 137 endpoints (scan data pins), every mode | r33 sign-off (as r27) |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 165 pins over 1 ns at slow (worst 1.94 ns); 5 SRAM outputs over their 64 fF pin limit; two gated clock roots at fanout 32 and 16 | r33 sign-off (as r27) |
| lane clocks | 0.5 ns port skew, 150 ps clock slew | port skew passes; clock slew 345.5 ps at typical on 16 pins of `u_blur.seam_lo_column` | r33 sign-off (as r27) |
| lane routing, LVS, antennas | clean | clean | r33 sign-off |
| lane DRC | clean | clean, the kit's extra rules included (density not checked by the command; the SRAMs are the kit's black boxes) | r33 sign-off |
| lane netlist simulation, power | pass | pass; 32.8 mW in the workload | r33 sign-off |
| lane IR | the lane's 0.6% share | passes | r33 sign-off |
| scan shift through every chain | every flop shifts | pass: lane 2,969 and 2,970 flops; chip, ten chains, 28,722 flops, longest 2,970 | `check_scan_shift.py` on r33's final netlists |
| partition utilization | 52% +- 1 point | 52.40% (1,000,727 um² of cells) | `sta_checks.py outline` on r33 |
| hold buffers | under 10% of cell area | lane 0.98%, top 5.96% | `sta_checks.py hold-area` on r33 |
| mutants | 85% (control 70%) | lane passes; top 26 of 30 (86.7%), control 19 of 20 (95%); survivors 6, 13, 17, 21 and control 111 | r33 sign-off |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -2.63 ns, 402 endpoints, TNS -404.8 ns: the refit prediction | r33 sign-off |
| top hold | >= 0 | func -0.10 ns at fast (8 endpoints); shift and capture -0.96 ns at slow (274 endpoints, AHB held write data into the register file); output hold -0.70 ns on `ahb_hresp` | r33 sign-off |
| top clocks | 0.6 ns port skew, 150 ps clock slew | port skew 1.54 ns at slow in shift and capture (AHB slave registers early on `clk_shift`) | r33 sign-off |
| top slew, port buffers | 1 ns; a buffer at each port | 167 pins over at slow (worst 2.61 ns, pixel clock mux select); 149 ports without a buffer | r33 sign-off |
| top global route | no overflow | 7,681 gcells over capacity after ten rounds (4,313 in the spine, 3,298 sideways turns of port nets over the lanes) | r33 |
| top detailed route | clean | 16,675 violations after two rounds (r27: 20,628) | r33 sign-off |
| top antennas | none | 66 nets, worst ratio 363 | r33 sign-off |
| top LVS | clean | 924 shorts; 857,538 faults at the lanes, mostly Metal5 fill over them | r33 sign-off |
| top DRC | clean | 341,743 Metal5 fill spacing markers (fill over the lanes) and about 2,300 on the router's leftovers | r33 sign-off |
| top macros | the lane's own views | the lane master lacks its Metal5 obstruction in the database | r33 sign-off |
| top netlist simulation, power, IR, crossings | pass | pass | r33 sign-off |
| levels check | every level signed off | open: the lane's run is OPEN (slack, clocks, electrical), so the top's levels item fails on it | r33 |
| IR drop, levels added, 1.25 x heavier workload | 2% per rail | functional 1.52% (VDD) and 0.98% (VSS), pass; shift 15.62% (VDD) and 19.07% (VSS), MISS: 841 mW in shift, the top's worst drop 149.9 mV (VDD) and 183.1 mV (VSS) in the middle of the spine, each lane about 27 mV at its pins | `check_ir.py` on r33 |
| flat timing across the levels | every mode and corner | func setup -2.11 ns, hold misses in every mode (worst capture -1.16 ns at slow), all in the top's own paths; the worst lane-crossing paths pass (+0.14 ns hold at fast); 1,840 nets without parasitics | `sta_checks.py flat` on r33 |
| port-register clocks | 0.6 ns | top `clk_shift` skew 1.74 ns at slow; lanes in capture +0.64 to +1.25 ns from the top's mean | `sta_checks.py port-clocks` on r33 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,483 | r33 scan check |
| four-state reset | no control output unknown after reset | pass, 9 outputs | `check_reset.py` on r33 |
| shift stagger | neighbouring groups 3 ns apart at slow | pass, worst 3.44 ns | `sta_checks.py stagger` on r33 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| outline | 4:1 | 8,047.20 x 2,010.96 um (4.002:1), 16.18 mm² | r27 floorplan, kept in r33 |
| channel between partitions | at most 40 um | 39.84 um | r27 floorplan, kept in r33 |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches | coverage item of r33's top sign-off |

## RTL freeze

RTL freeze is declared at commit d194291 (assertion code and one bench test,
from the top's netlist simulation). Later RTL changes need a reason from a
report, a review or a failing test. The one change since is the refit
arithmetic below, with the reports of r27 and r33 as its reason.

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
with the change. The bench passes 17 of 17 on it, coverage is unchanged, and
the mutant run catches 25 of 30, one short of the bar: a partial product of
one multiplier stuck at 0 survives (listed in `signoff/pending`).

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
5 of 5 for the lane), netlist simulation at both levels, coverage in CI,
mutants of both draws, the constraints of all three modes, the flow of every
stage from synthesis to GDS, views and abstract at both levels, the lane's
utilization, DRC, routing, LVS, antennas and IR, the top's placement, grid,
power, IR and crossings, the scan chains through both final netlists, the
four-state reset, the stagger, hold-buffer area, and the project's own checks
with their self-tests in CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`
(record r33): the top's route (7,681 gcells over capacity after global route,
16,675 router violations), its LVS, DRC and antennas, the Metal5 fill over the
lanes (fixed in the flow, not yet run through sign-off), the lane master's
Metal5 obstruction in the top's database, the refit prediction path, hold and
port skew at the top under `clk_shift` (the AHB slave's registers 1.5 ns
early), electrical repair at the top, the shift-mode IR drop at the top
(15.6% and 19.1% against 2%), the lane's setup, hold, slew and one clock
branch, the levels check, timing repair by ECO on either routed level, and
`make signoff` as one command from an empty `build/`, which has not yet run
to its end (r31 failed in the top's global route; r33 ran its steps in
pieces).

## Using it

The tools come from the machine: OpenROAD, Yosys with read_slang, Verilator,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off. `make model` installs Debian's `rumur` if
it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the CI test: function sign-off (lock, design, bench, mutants), coverage and its self-test, the lane through placement, the top's floorplan and grid, the self-tests of the project's checks, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from synthesis to GDS and views, then `signoff run` on the lane and then on the top (the top at `-j 2`, for memory), the top's levels check again once both have ended, and `make -k checks` |
| `make checks` | the project's checks on the built levels: scan shift through every chain, four-state reset, flat timing, outline and utilization, stagger, hold-buffer area, port-register clocks, IR drop of both workloads |
| `make checks-selftest`, `make coverage-selftest` | each check run on inputs it must fail |
| `make coverage` | RTL line and branch coverage of the bench runs (Verilator) |
| `make lane-place`, `make top-place`, `make lane-final`, `make top-gds` | the flow of one level up to a stage, into `build/<level>/` |
| `make lane-views` | the lane's Liberty views, one corner per session |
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
