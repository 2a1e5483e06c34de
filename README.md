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

*The top `pelmo_rcc` of run r27 (8,047.20 x 2,010.96 um, spine 529.20 um): four
lanes around the spine, drawn as their abstracts, the top's logic in the
middle 3.6 mm of the spine with the refit engine's fence at the centre, and the
router's unfinished wiring. Its route is not clean.*

## Status

The design is **not signed off**. Figures are from the run they name, and
`runs/README.rst` gives each run's RTL and flow commits; this text is from the
commit that adds it. The latest whole sign-off runs are r27's (record
`runs/r27_tall_spine.rst`); runs r28 to r31 (records
`runs/r28_top_metal1.rst` and `runs/r31_make_signoff.rst`) rebuilt the top's
route over the lanes and ran `make signoff` from a clean clone (r32 resumed
its top). A clean clone of commit e7ed698 passed CI (`.ci/run`, empty HOME, 10 of 10).

- `make signoff` from a clean clone (r31) built the lane to GDS and views,
  byte for byte r27's lane, and **failed** in the top's global-route stage:
  the removal of rebuffer chains after the setup repair left a net's route in
  pieces (GRT-0267). Resumed from that stage (r32) with the removal inside an
  incremental route, the stage made no progress for 30 minutes and was
  stopped; the global-route stage now removes no chains. No sign-off run came
  from r31 or r32, and `make signoff` has not yet passed its build.
- Lane: the whole sign-off of r27 (`signoff run --record`) ends SIGNOFF OPEN
  with 25 items passed, DRC, LVS, routing, antennas and IR among them, and is
  open on setup, hold, slew and one clock branch's slew.
- Top: r27 is the last top with a sign-off (every item but DRC; 19 pass).
  Since then the top's route over the lanes was found to break two ways: its
  TopMetal1 tracks and stream pins stood at 2.28 um against the layer's
  3.28 um rule (r27's 8,951 TopMetal1 shorts), and the global router took
  the lane's Metal5 obstruction as a blockage of TopMetal1 too, so the port
  nets crossed the lanes on blocked layers. Both are mended (r28, r29); the
  global route of r31 leaves 7,681 gcells over capacity (r27: 14,540), most of
  them sideways turns on the blocked Metal5 over the lanes next to the pins,
  whose cause is not found. The top's DRC has still not run.
- Capture clocking: the top's own `clk_shift` branch is now buffered like the
  lanes' (10 buffers over 4 mm), and the repair stage balances the lanes'
  clock pins against the top's registers in capture; in r31 they stood
  0.093 ns from their func offset, so no delay cells went in. Not yet timed
  by sign-off.
- The project's IR check gave the top's shift workload 10.6 W on r27: the
  lane clocks are generated clocks without a period until timing is updated.
  Fixed in d662758; on r27 the top's shift power is then 819 mW (lanes
  included) and the check **fails for real**: 12.0% (VDD) and 14.3% (VSS)
  with the levels added, mostly the top's own drop in the spine's middle.
- RTL freeze is **declared** at commit d194291 (below).

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -1.85 ns, 593 of 12,311 endpoints, TNS -183 ns (func); output ports -0.55 ns | r27 sign-off |
| lane hold, fast corner | >= 0 | -0.091 ns, 137 endpoints (scan data pins), every mode | r27 sign-off |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 165 pins over 1 ns at slow (worst 1.94 ns); 5 SRAM outputs over their 64 fF pin limit; two gated clock roots at fanout 32 and 16 | r27 sign-off |
| lane clocks | 0.5 ns port skew, 150 ps clock slew | port skew passes; clock slew 345.5 ps at typical on 16 pins of `u_blur.seam_lo_column` | r27 sign-off |
| lane routing, LVS, antennas | clean | clean | r27 sign-off |
| lane DRC | clean | clean (density not checked by the command; the SRAMs are the kit's black boxes) | r27 sign-off |
| lane netlist simulation, power | pass | pass; 32.8 mW in the workload | r27 sign-off |
| lane IR | the lane's 0.6% share | passes (r24's VSS drop at the south-east corner is gone with the bottom row) | r27 sign-off |
| lane scan shift through both chains | every flop shifts | pass, 2,969 and 2,970 flops, final netlist | `check_scan_shift.py` on r27 |
| partition utilization | 52% +- 1 point | 52.40% (1,000,727 um² of cells) | `sta_checks.py outline` on r27 |
| hold buffers | under 10% of cell area | lane 0.98%, top 9.97% | `sta_checks.py hold-area` on r27 |
| mutants | 85% (control 70%) | pass at both levels | r27 sign-off |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -2.78 ns, 635 endpoints, TNS -591.8 ns: the refit prediction (r24: -5.80 ns) | r27 sign-off without DRC |
| top hold | >= 0 | -0.29 ns at fast (144 endpoints, seam router); capture -1.08 ns at slow (top into lane 3) | r27 sign-off without DRC |
| top global route | no overflow | 7,681 gcells over capacity after ten rounds (r27: 14,540, r24: 79,086), most of them sideways turns over the lanes on the blocked Metal5 | r31 |
| top detailed route | clean | 20,628 violations after two rounds (r24: 120,270) | r27 sign-off without DRC |
| top netlist simulation | pass | pass | r27 sign-off without DRC |
| top IR | sign-off's 1% at the top | passes (r24: VSS 50.6%) | r27 sign-off without DRC |
| top clocks | 0.5 ns port skew, 150 ps clock slew | pass | r27 sign-off without DRC |
| top DRC | clean | not counted: stopped after 12 minutes (its decks at 10 to 11 GB each); r23's ran three and a half hours without ending | r27 |
| IR drop, levels added, 1.25 x heavier workload | 2% per rail | functional 1.52% (VDD) and 1.18% (VSS), pass; shift 12.04% (VDD) and 14.29% (VSS), MISS: 819 mW in shift (the top's own cells 268 mW, each lane 138 mW), the top's worst drop 115.6 mV (VDD) and 137.1 mV (VSS) in the middle of the spine, each lane 26 mV at its pins. Until d662758 the check gave the top 10.6 W, with its lane clocks still without a period | `check_ir.py` at d662758 on r27 |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,483 | r27 floorplan check and scan check |
| four-state reset | no control output unknown after reset | pass, 9 outputs | `check_reset.py` on r27 |
| shift stagger | neighbouring groups 3 ns apart at slow | pass | `sta_checks.py stagger` on r27 |
| throughput | at most 750 cycles per 1,000 pixels | 500 | bench +test=workload |
| outline | 4:1 | 8,047.20 x 2,010.96 um (4.002:1), 16.18 mm² | r27 floorplan |
| channel between partitions | at most 40 um | 39.84 um | r27 floorplan |
| RTL coverage | 90% lines and branches | 100% lines, 99.6% branches | coverage item of r27's top sign-off |

## RTL freeze

RTL freeze is declared at commit d194291, the last commit that changes `rtl/`
(assertion code and one bench test, from the top's netlist simulation). Later
RTL changes need a reason from a report, a review or a failing test.

The refit prediction is the one path that RTL could still shorten, and no
register can go into it. The engine writes the table in a fixed write slot,
and one more register in the loop from the factor registers through the five
products, their sum and the error would move the write to the next slot,
12 cycles after the sample register against the 10 that the statement of
work allows. In r24 the loop's registers spread over 2.8 mm (-5.80 ns); with
the engine fenced in r27 it misses by 2.78 ns, and about 9.2 ns of the path is
logic, so placement alone will not close it. A faster sum (a carry-save tree
of the five products and the mean ahead of one adder) is the RTL change that
r27's report points to. It was not made in this work, because it could not be
taken through the bench and a rebuild of the top in the time left; it is the
first candidate for a change after freeze, with r27's report as its reason.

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
stage from synthesis to GDS, views and abstract, the lane's utilization,
routing, LVS, antennas and IR, the top's IR, clocks and placement, the scan
chains, and the project's own checks with their self-tests in CI.

What is open is listed in `signoff/pending` with its reason, and in `runs/`:
the top's route (7,681 gcells over capacity at r31's global route, most of
them sideways turns over the lanes next to the stream pins) and its DRC, the
refit prediction path, hold at the top and, in capture, across the lane
boundary (mended in the flow, not yet timed by sign-off), electrical repair at
the top, the shift-mode IR drop at the top (12.0% and 14.3% against 2%), the
lane's setup, hold, slew and one clock branch, the levels check, and `make
signoff` from a clean checkout, which ran once (r31) and failed in the top's
global-route stage.

## Using it

The tools come from the machine: OpenROAD, Yosys with read_slang, Verilator,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off. `make model` installs Debian's `rumur` if
it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the CI test: function sign-off (lock, design, bench, mutants), coverage and its self-test, the lane through placement, the top's floorplan and grid, the self-tests of the project's checks, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from synthesis to GDS and views, then `signoff run` on both levels side by side, the top's levels check again once both have ended, and `make -k checks` |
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
