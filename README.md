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

![placed rcc_lane](runs/rcc_lane_place.png)

*The lane `rcc_lane` after placement (run r04, 3,592 x 794 um): the four SRAMs
along the north edge, the logic strip below them, ports at the south-east
corner.*

## Status

The figures below come from the runs named beside them: the lane's from
the RTL and flow of commit cc88464, the top's from the commits given in
`runs/README.rst`. The design is **not signed off**. The lane has been synthesized and placed,
the top synthesized and globally placed; clock trees, routing, GDS, hand-off
views and the whole sign-off are not built yet, and placed timing is not met.
The lane came out about 1.5 times the planned area, so it is stretched beyond
its SRAM row to keep 52% and the 4:1 outline, and the spine is widened to
about 227 um for the top's cells. The outline figures come from the top's
floorplan with the lane of the commit before the pipelining (r03b).

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| pixel clock, lane, slow corner with OCV, placed | WNS >= 0 at 10 ns | -4.04 ns (TNS -124 ns) | r04 |
| pixel clock, top, slow corner with OCV, placed | WNS >= 0 at 10 ns | global placement at 49% of the spine; -18.83 ns before setup repair, which then stopped on a kept test net (r03c) | r03 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| cells per lane (planned 18,000) | 54,000 logic cells in synthesis | 48,528 logic cells, 5,934 flops | r04 |
| cells in the top (planned 13,000) | 39,000 logic cells in synthesis | 35,084 logic cells, 4,022 flops | r03 |
| scan chains | ten, none over 3,000 flops | lane 2 x 2,967, top 2 x 2,011 (stitched at global placement) | r04, r03 |
| partition utilization | 52% | 51.4% projected | r04 |
| outline | 4:1 | 7,188.96 x 1,799.28 um (3.995:1) | r03 |
| channel between partitions | at most 40 um | 39.84 um | r03 |
| refit, sample to all four tables | within 10 cycles | 8 cycles | refit engine assertion, bench |
| shift stagger | launches at least 3 ns apart | 7 delay cells a step, about 4.0 to 4.3 ns at slow (Liberty estimate) | not timed yet |
| hold buffers | under 10% of cell area | not measured | no clock tree yet |
| static IR drop | 2% per rail at 1.25 times the workload | not measured | no routed grid yet |
| setup and hold in func, shift, capture | met at slow and fast | not run | no routed database yet |
| DRC and LVS | clean | not run | no GDS yet |

What is closed: the specification (doc/), the refit protocol models (`make
model`), the RTL of both levels, the top-level testbench (17 of 17 items pass
on the RTL) with its mutation check (26 of 30 and 19 of 20 caught, see
`runs/function_signoff.rst`), the constraints of all three modes (the early
sign-off passes `sdc`, `constrained` and `exceptions` at both levels), and the
flow of the lane through placement.

What is open is listed in `signoff/pending` with its reason, and in `runs/`.
The main items are placed timing of the lane (the compare stall crosses the
3.6 mm lane, r04), placement of the top (its setup repair stopped on a kept test net, and the
refit engine's sample arbiter misses by 18.8 ns behind the lanes' distant
sample ports, r03c), the TopMetal2 taps as power sources, and every
stage from the clock tree on.

## Using it

The tools come from the machine: OpenROAD, Yosys with read_slang, Verilator,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off. `make model` installs Debian's `rumur` if
it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the CI test: function sign-off (lock, design, bench, mutants), the lane through global placement, early sign-off of both levels, and the floorplan and scan check |
| `make lane-place`, `make top-place` | the flow of one level through placement into `build/<level>/` |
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
