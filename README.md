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

*The lane `rcc_lane` routed and filled (runs r12 and r13, 3,703.20 x 771.12 um):
the four SRAMs along the north edge with Metal5 straps over them, the logic
strip below them, the TopMetal1 straps every 75.6 um, the pins along the south
edge. Drawn from the final DEF by `flow/lib/image.py`.*

## Status

The design is **not signed off**. The figures below come from the runs named
beside them (`runs/README.rst` gives each run's RTL and flow commits); the
lane's newest are from runs r10 and r12, on the RTL of commit 57b10b4 and the
flows of commits 55b4538 and 9eda8f2; the top's from r09 and r11 (flows 482ed29 and 8786da3). The flow now has every stage from synthesis to GDS and views
(clock tree, repair, global and detailed route, antennas, filler, metal fill,
extraction, KLayout stream, abstract, one timing view per corner per session),
and `make signoff` builds both levels and runs the sign-off command and the
project's checks. The lane has been routed (r12, 8 router violations and 21 antenna nets left for
the ECO stage); the top has been taken through its clock tree and repair. The
ECO and extraction of the lane, the top's route, the GDS of both levels
and the whole sign-off runs are open, and so are the project's checks on the
built levels (each has run only on its self-test cases and on development
data).

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| pixel clock, lane, slow corner with OCV | WNS >= 0 at 10 ns | 0.00 ns, TNS 0, after the tree and repair (placement estimate); -1.49 ns, TNS -70.85 ns on global-route parasitics | r08, r10 |
| hold, lane, fast corner | >= 0 | +0.05 ns (placement estimate), by resizing alone; -1.06 ns, TNS -30.28 ns on global-route parasitics, on the gated register file of `u_flatness` | r08, r10 |
| lane global route | no overflow | 38 gcells over capacity, at most 2 on a layer (40.5% usage); 68 antenna diodes, no antenna violation left | r10 |
| lane detailed route | no violation | 8 after 5 rounds (7 shorts, 1 Metal spacing); 21 antenna nets over the ratio | r12 |
| lane timing on the flow's extraction | setup and hold met | setup -4.98 ns (TNS -332.68), hold -0.56 ns (TNS -9.59); worst from `rst_n` and inside the gated register file of `u_flatness` | r13 |
| pixel clock, top, slow corner with OCV | WNS >= 0 at 10 ns | -9.42 ns, TNS -22,234 ns after placement and setup repair on the 317.52 um spine (about 35% full); -15.83 ns, TNS -18,319 ns after the tree and repair (placement estimate) | r09, r11 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| cells per lane (planned 18,000) | 54,000 logic cells in synthesis | 48,727 logic cells, 5,939 flops | r08 |
| cells in the top (planned 13,000) | 39,000 logic cells in synthesis | 4,846 flops (logic cells not yet counted on this RTL) | r07 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,423 | r08, r07 |
| partition utilization | 52% | 51.4% projected | r08 |
| outline | 4:1 | 7,446.24 x 1,859.76 um (4.004:1), 13.85 mm2 | r08 floorplan |
| channel between partitions | at most 40 um | 39.84 um | r08 floorplan |
| RTL coverage | 90% lines and branches | 99.3% lines, 98.1% branches | `make coverage` |
| mutants (sign-off) | 85% caught | 83.3% (25 of 30), listed in `signoff/pending` | signoff mutants at 57b10b4 |
| static IR drop | 2% per rail at 1.25 times the heavier workload | shift is heavier; 3.30% on VDD with the levels added, on a placed lane and a floorplanned top (development data, not the routed grid) | `scripts/check_ir.py` |
| shift stagger | launches at least 3 ns apart | 7 delay cells a step, about 4.0 to 4.3 ns at slow (Liberty estimate) | not timed on a tree yet |
| hold buffers | under 10% of cell area | none inserted in the lane so far | r08 |
| setup and hold in func, shift, capture | met at slow and fast | not run | no routed database yet |
| DRC and LVS | clean | not run | the lane's stream (`make lane-gds`) ran on r13 but wrote no file; the cause was not found |

RTL freeze is not declared: the top still misses setup by 15.8 ns after its
tree (r11), which may call for RTL changes. From the measured lane area (697,938
um² of cells after synthesis, plus scan and 18% growth, r08), 52% lane
utilization and the 4:1 outline give a lane of 3,703.20 x 771.12 um and a die
of 7,446.24 x 1,859.76 um (13.85 mm²) with a 317.52 um spine.

What is closed: the specification (doc/), the refit protocol models (`make
model`), the RTL of both levels with the bench (17 of 17 items pass on the
RTL), coverage in CI, the constraints of all three modes, the flow scripts of
every stage, the supply taps (six per rail on TopMetal2, three on each long
edge, `flow/pelmo_rcc/taps.csv`, also sign-off's `power.sources`), and the
project's own checks with their self-tests in CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`.
The main items are the detailed route, GDS, views and whole sign-off of both
levels, the top's setup repair, the shift-mode IR drop (3.30% against 2% on
development data, shift being the heavier workload), the mutation score
(survivors 17 and 6 cannot show at the ports, 15 points at a bench check gap),
and RTL freeze, which is not declared yet.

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
