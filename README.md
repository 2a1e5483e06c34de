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

*The lane `rcc_lane` routed, ECO'd and filled (run r24, 3,822.24 x 778.68 um):
the four SRAMs along the north edge with Metal5 straps over them, the logic
strip below them, the TopMetal1 straps every 75.6 um, and the 1,060 signal pins
gathered at the east (root) end of the south edge. Drawn from the final DEF by
`flow/lib/image.py`.*

![routed pelmo_rcc](runs/pelmo_rcc_routed.png)

*The top `pelmo_rcc` of run r24 (7,684.32 x 1,920.24 um): four lanes around the
spine, the router's unfinished TopMetal1 wiring over the lanes in the middle of
the die, and the spine's ends nearly empty. Its route is not clean.*

## Status

The design is **not signed off**. Figures are from the run they name, and
`runs/README.rst` gives each run's RTL and flow commits; this text is from the
commit that adds it.

- Lane: its latest whole sign-off, r24 (pins gathered at the root end, lane
  resized), passes 21 items, DRC among them, and is open on
  setup, hold, slew, one Metal2 short (routing and LVS), one antenna net and
  IR at one corner (record `runs/r24_gathered_pins.rst`).
- Top: routed and streamed to GDS twice, both times with the route unfinished.
  r23 (on r19's lane, 429,203 router violations) had the whole sign-off run;
  its DRC had not ended after three and a half hours and was stopped, so that run has no verdict
  (record `runs/r23_top_signoff.rst`). r24 (on r24's lane, 120,270 router
  violations) had every sign-off item but DRC, bench, coverage and mutants,
  which the CI and r23 ran (record `runs/r24_gathered_pins.rst`). No whole
  top run has ended, so the levels check has not run.
- The project's checks across both levels ran on r23 (`make -k checks`): scan
  shift through all ten chains and the four-state reset pass; flat timing and
  port-register clocks miss; stagger and hold-buffer area pass.
- RTL freeze is **not declared**: the refit prediction path misses setup by
  5.8 ns at the top.

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -2.04 ns, 221 of 12,311 endpoints, TNS -68.3 ns (func) | r24 sign-off |
| lane hold, fast corner | >= 0 | -0.031 ns, 18 endpoints (scan data pins), every mode | r24 sign-off |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 138 pins over 1 ns at slow (worst 1.33 ns); 4 SRAM outputs over their 64 fF pin limit; two gated clock roots at fanout 32 and 16 | r24 sign-off |
| lane clocks | 0.5 ns port skew, 150 ps clock slew | pass | r24 sign-off |
| lane routing, LVS, antennas | clean | one Metal2 short under the pins (`seam_hi_out_data[55]`), one antenna net (ratio 488) | r24 sign-off |
| lane DRC | clean | clean (density not checked by the command; the SRAMs are the kit's black boxes) | r24 sign-off |
| lane netlist simulation, power | pass | pass; 32.4 mW in the workload | r24 sign-off |
| lane IR | the lane's 0.6% share | VSS 2.83% at the south-east corner, MISS; VDD within | r24 sign-off |
| lane scan shift through both chains | every flop shifts | pass, 2,969 and 2,970 flops, final netlist | `check_scan_shift.py` on r24 |
| partition utilization | 52% +- 1 point | 51.79% (994,239 um² of cells) | `sta_checks.py outline` on r24 |
| hold buffers | under 10% of cell area | lane 0.66% (r24); top 3.54% (r23) | `sta_checks.py hold-area` |
| mutants | 85% (control 70%) | pass at both levels; top survivors 6, 13, 17, 21 and control 111 | r24 lane sign-off, r23 top sign-off |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -5.80 ns, 1,247 endpoints, TNS -1,806 ns: the refit prediction | r24 sign-off without DRC |
| top hold | >= 0 | -0.39 ns at fast (576 endpoints), lane outputs into top registers; -0.49 ns in shift at the stream inputs | r24 sign-off without DRC |
| top global route | no overflow | 79,086 gcells over capacity, Metal3 65.7% (r21: 192,028, 100.6%); r25 with the edge rows removed: 79,815 | r24, r25 |
| top detailed route | clean | 120,270 violations after two rounds (r21: 429,203) | r24 |
| top netlist simulation | pass | pass, every run from random and all-ones starts | r24 sign-off without DRC |
| top IR | sign-off's 1% at the top | VSS 50.6% at the spine's west end, VDD 0.9%; the edge rails' missing vias are the cause, and commit 893319d removes those rows (not yet built) | r24 sign-off without DRC |
| top DRC | clean | not counted: r23's run did not end within this work | r23 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,483; all ten shift through both final netlists | `check_scan_shift.py` on r23 |
| four-state reset | no control output unknown after reset | pass, 9 outputs | `check_reset.py` on r23 |
| shift stagger | neighbouring groups 3 ns apart at slow | worst 3.50 ns, span 17.88 ns | `sta_checks.py stagger` on r23 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| outline | 4:1 | 7,684.32 x 1,920.24 um (4.002:1), 14.76 mm² | r24 floorplan |
| channel between partitions | at most 40 um | 39.84 um | r24 floorplan |
| RTL coverage | 90% lines and branches | 99.4% lines, 98.2% branches | `make coverage` in the clean-clone CI run of commit dc5b9b7 (that run failed on the floorplan check, since mended) |

The outline follows from the measured areas: r19's routed lane held 984,120
um² of cells, 25.5% over its scan netlist, and with that growth, 52%
utilization and a planned spine of 378 um the floorplan gives a lane of
3,822.24 x 778.68 um and a die of 7,684.32 x 1,920.24 um (14.76 mm², ratio
4.002, spine 362.88 um). Built, the r24 lane came to 51.79%. The lane's RTL
has changed since in assertion code only, which shifts synthesis's mapping a
little (48,423 against 48,727 cells): a clean build at this commit floorplans
the lane at 3,820.32 x 771.12 um (102 row pairs, 52.0% estimated, the
floorplan check projecting 52.5% from the placement), which gives a die of
7,680.48 x 1,920.24 um and a spine of 378.00 um. No run has been built on that
outline yet.

RTL freeze waits for the refit prediction: five products, their sum and the
error in one cycle, -5.80 ns at the top although the engine alone met 10 ns by
0.84 ns without wires. With the lane pins at the root ends the middle of the
spine now carries all of the top's logic and every lane net; how far the
engine's cells spread in r24 was not measured. One more register in the
prediction or a fence for the engine is the open choice. The RTL changes since r21 are
assertion code and one bench test, from the top's netlist simulation.

What is closed: the specification (doc/), the refit protocol models (`make
model`), the RTL of both levels with the testbench (17 of 17 items on the RTL,
5 of 5 for the lane), netlist simulation at both levels, coverage in CI,
mutants of both draws, the constraints of all three modes, the flow of every
stage from synthesis to GDS, views and abstract, the lane's utilization, DRC,
clocks and scan chains, and the project's own checks with their self-tests in
CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`:
the top's floorplan (the middle of the spine over capacity) and route, the
refit prediction path, hold from the lanes into the top, the top's VSS drop
(fixed in the floorplan, not yet built), the top's DRC count and a whole top run that ends, the
levels check, the lane's setup, hold, slew, one short, one antenna net and its
corner IR drop, and RTL freeze.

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
