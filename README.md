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
771.12 um): the four SRAMs along the north edge with Metal5 straps over them,
the logic strip below them, the TopMetal1 straps every 75.6 um, the pins along
the south edge. Drawn from the final DEF by `flow/lib/image.py`.*

## Status

The design is **not signed off**. Each figure below names the run that made
it, and `runs/README.rst` gives each run's RTL and flow commits. The lane has
been taken to GDS and through the whole sign-off (r16, flow commit 80d4dc0);
it fails setup, slew and clock skew and passes the other 25 items, DRC and
LVS among them. The top has not been routed: its global route leaves the spine
far over capacity (r17, r18), and its first detailed routes stopped on the
lane pins under the abstract's obstruction, fixed in commit c014acc. With that
fix the top's detailed route (r20) ran, and had 431,928 violations 80% through
its first round when the session ended; the top has no GDS and no whole
sign-off at this commit. The lane was also rebuilt with wider repair margins
(r19, commit 4b890cb; 0 router violations and 0 antenna nets after its ECO),
but the session ended before its sign-off, so the lane figures below are r16's.

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -3.16 ns, 402 of 12,311 endpoints, TNS -454.2 ns (func); -1.27 ns in shift and capture | r16 sign-off |
| lane hold, fast corner | >= 0 | -0.074 ns, 48 endpoints (scan data pins next to `sum_data`) | r16 sign-off |
| lane slew, capacitance | 1 ns, 300 fF | 863 pins over 1 ns at slow (worst 3.06 ns), 43 over 300 fF | r16 sign-off |
| lane clock skew at port registers | 0.5 ns | 0.504 ns, one `u_flatness` register; clock slew 395 ps at typical on two pins (limit 150 ps) | r16 sign-off |
| lane routing, antennas, LVS | clean | clean (0 router violations and 0 antenna nets after the ECO stage) | r16 sign-off |
| lane DRC | clean | clean (density not checked by the command; the SRAMs are the kit's black boxes) | r16 sign-off |
| lane netlist simulation, power, IR | pass | pass; 31.4 mW in the workload, IR within the lane's 0.6% share | r16 sign-off |
| mutants, lane draw | 85% (control 70%) | 26 of 30 (86.7%), control 18 of 20 | r16 sign-off |
| mutants, top draw | 85% (control 70%) | 26 of 30 (86.7%), control 19 of 20, on the testbench of commit 2f786d3 | function sign-off, `make ci` |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -2.55 ns, TNS -605.7 ns after the tree and repair (placement estimate): the refit engine's node update in one cycle, and the AHB words into `u_refit` | r18 |
| top hold, fast corner | >= 0 | -1.57 ns, TNS -52.0 ns: capture-mode paths from the fabric tree to the pixel tree, which `clk_shift` reaches about 2 ns apart | r18 |
| top global route | no overflow | 168,536 gcells over capacity, Metal3 at 91% in the spine with 30% reserved | r18 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| cells per lane (planned 18,000) | 54,000 logic cells in synthesis | 48,727 logic cells, 5,939 flops | r08 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,423 | r16, r09 |
| partition utilization | 52% | 54.43% in the routed lane (979,288 um² of cells); 51.4% projected at the floorplan | `sta_checks.py outline` on r16 |
| outline | 4:1 | 7,446.24 x 1,859.76 um (4.004:1), 13.85 mm² | r08 floorplan |
| channel between partitions | at most 40 um | 39.84 um | r08 floorplan |
| RTL coverage | 90% lines and branches | 99.3% lines, 98.1% branches | `make coverage` |
| hold buffers | under 10% of cell area | lane 1.13% (645 cells, 10,532.6 um²) | `sta_checks.py hold-area` on r16 |
| static IR drop, levels added | 2% per rail at 1.25 times the heavier workload | 3.30% on VDD in shift on development data (placed lane, floorplanned top); not measured on the routed levels | `scripts/check_ir.py` |
| shift stagger | launches at least 3 ns apart | 7 delay cells a step, about 4.0 to 4.3 ns at slow (Liberty estimate) | not timed on a tree yet |

RTL freeze is not declared. The top misses setup in the refit engine's node
update, which forms the product, rounding, shift, sum and clamp in one cycle
(about 16 ns at slow), and that needs an RTL change: a second cycle for the
update with its exception proved by an assertion, or a pipeline register. From
the measured lane area after synthesis (697,938 um² of cells, plus scan and 18%
growth, r08), 52% lane utilization and the 4:1 outline give a lane of 3,703.20
x 771.12 um and a die of 7,446.24 x 1,859.76 um (13.85 mm²) with a 317.52 um
spine. The routed lane holds 54.43%, so its final area grew more than the 18%
the floorplan allowed.

What is closed: the specification (doc/), the refit protocol models (`make
model`), the RTL of both levels with the testbench (17 of 17 items pass on the
RTL, 5 of 5 for the lane), coverage in CI, mutants of both draws, the
constraints of all three modes, the flow of every stage from synthesis to GDS,
views and abstract, the supply taps (six per rail on TopMetal2, three on each
long edge, `flow/pelmo_rcc/taps.csv`, also sign-off's `power.sources`), the
lane's route (routing, antennas and LVS clean), and the project's own checks
with their self-tests in CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`:
the lane's setup, slew and clock skew (r19 rebuilt the lane with wider repair
margins and was not signed off), the top's route, GDS and whole sign-off, the top's refit update path
and capture-mode clock skew, the shift-mode IR drop on the routed levels, flat
timing across the levels (the flat shift run crashes `sta` on development
data), and RTL freeze.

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
