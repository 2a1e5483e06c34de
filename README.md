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

*The lane `rcc_lane` routed, repaired by ECO and filled (run r16, 3,703.20 x
771.12 um; r19 has the same floorplan): the four SRAMs along the north edge with Metal5 straps over them,
the logic strip below them, the TopMetal1 straps every 75.6 um, the pins along
the south edge. Drawn from the final DEF by `flow/lib/image.py`.*

## Status

The design is **not signed off**. Figures are from the commit that adds this
text, or the run they name, and `runs/README.rst` gives each run's RTL and flow
commits. The lane has been taken to GDS and through the whole sign-off twice;
its latest run (r19, with wider repair margins) passes 25 items, DRC and LVS
among them, and is open on setup, slew and clock slew. The top has been
routed but not finished: its global route leaves the spine over capacity, its
detailed route ended two rounds at 429,203 violations, and its ECO stage was
stopped in antenna repair (r21), so the top has no GDS and no whole sign-off at
this commit.

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -2.20 ns, 289 of 12,311 endpoints, TNS -210.4 ns (func); -0.80 ns in shift and capture (`rst_n` into `u_flatness`) | r19 sign-off |
| lane hold, fast corner | >= 0 | -0.077 ns, 62 endpoints (scan data pins next to `sum_data`) | r19 sign-off |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 320 pins over 1 ns at slow (worst 2.86 ns), 15 over 300 fF, one clock buffer with fanout 16 | r19 sign-off |
| lane clock skew at port registers | 0.5 ns | pass (at most 0.439 ns at slow); clock slew 406 ps at typical on two `u_flatness` pins (limit 150 ps) | r19 sign-off, `sta_checks.py port-clocks` |
| lane routing, antennas, LVS, DRC | clean | clean (density not checked by the command; the SRAMs are the kit's black boxes) | r19 sign-off |
| lane netlist simulation, power, IR | pass | pass; 31.4 mW in the workload, IR within the lane's 0.6% share | r19 sign-off |
| lane scan shift through both chains | every flop shifts | pass, 2,969 and 2,970 flops, on the final netlist | `check_scan_shift.py` on r19 |
| mutants, lane draw | 85% (control 70%) | pass | r19 sign-off |
| mutants, top draw | 85% (control 70%) | pass; survivors 6, 13, 17, 21 and control 111 | function sign-off on commit 6e1bcd9 |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -4.10 ns, TNS -383.9 ns after the tree (estimate); -6.36 ns on the global route: the refit prediction, factor register to factor register | r21 |
| top hold, fast corner | >= 0 | -0.03 ns after the tree (estimate); -1.26 ns on the global route (lane outputs into top registers) | r21 |
| top global route | no overflow | 192,028 gcells over capacity, Metal3 at 100.6% in the spine | r21 |
| top detailed route | clean | 429,203 violations after two rounds; most over the lanes near the centre on TopMetal1 | r21 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| cells per lane (planned 18,000) | 54,000 logic cells in synthesis | 48,727 logic cells, 5,939 flops | r08 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,483 | r19, r21 |
| partition utilization | 52% +- 1 point | 54.70% in the routed lane (984,120 um² of cells), MISS | `sta_checks.py outline` on r19 |
| outline | 4:1 | 7,446.24 x 1,859.76 um (4.004:1), 13.85 mm² | r08 floorplan |
| channel between partitions | at most 40 um | 39.84 um | r08 floorplan |
| RTL coverage | 90% lines and branches | 99.3% lines, 98.0% branches | `make coverage` in the clean-clone CI run of commit 91a2f02 |
| hold buffers | under 10% of cell area | lane 1.12% (642 cells, 10,483.6 um²) | `sta_checks.py hold-area` on r19 |
| static IR drop, levels added | 2% per rail at 1.25 times the heavier workload | 3.30% on VDD in shift on development data (placed lane, floorplanned top); not measured on the routed levels | `scripts/check_ir.py` |
| shift stagger | launches at least 3 ns apart | 7 delay cells a step, about 4.0 to 4.3 ns at slow (Liberty estimate) | not timed on a tree yet |

RTL freeze is not declared. The refit update now has its own factor registers
and folds its rounding into the node add (commit 6e1bcd9, from r20's worst
path), which took it off the worst paths. The worst top path is now the refit
prediction (five products, their sum and the error), -4.10 ns after the tree,
though the engine alone met 10 ns by 0.84 ns without wires: its cells spread
along 3.5 mm of the spine. A fence at the centre or one more register there is
the open choice. From the routed lane of r19 (984,120 um² of cells and
1,056,448 um² of SRAMs), 52% utilization needs 2,948,986 um² of lane core. At
the present lane height of 771.12 um (102 row pairs) and 4:1, that gives a lane
of 3,824.64 x 771.12 um and a die of 7,689.12 x 1,920.24 um (14.77 mm², ratio
4.004) with a channel of 39.84 um and a spine of 378.00 um, against 317.52 um
now. The floorplan has not been changed to it.

What is closed: the specification (doc/), the refit protocol models (`make
model`), the RTL of both levels with the testbench (17 of 17 items pass on the
RTL, 5 of 5 for the lane), coverage in CI, mutants of both draws, the
constraints of all three modes, the flow of every stage from synthesis to GDS,
views and abstract, the supply taps (six per rail on TopMetal2, three on each
long edge, `flow/pelmo_rcc/taps.csv`, also sign-off's `power.sources`), the
lane's route (routing, antennas, DRC and LVS clean), the lane's scan chains on
its final netlist, and the project's own checks with their self-tests in CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`:
the lane's setup, slew and clock slew (a timing repair on the routed lane, r22,
stalled in the router), the lane's utilization, the top's floorplan (lane pins
along the whole edge and a 317.52 um spine leave global route over capacity),
the top's GDS and whole sign-off, the refit prediction path, the project's
checks across both levels (flat timing, four-state reset, scan through the
top, stagger, IR on routed data), and RTL freeze.

## Using it

The tools come from the machine: OpenROAD, Yosys with read_slang, Verilator,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off. `make model` installs Debian's `rumur` if
it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the CI test: function sign-off (lock, design, bench, mutants), coverage and its self-test, the lane through placement, the top's floorplan and grid, the self-tests of the project's checks, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from synthesis to GDS and views, then `signoff run` on each level and `make checks` |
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
