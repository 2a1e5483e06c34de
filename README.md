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

![routed pelmo_rcc](runs/pelmo_rcc_routed.png)

*The top `pelmo_rcc` after run r44 (8,047.20 x 2,010.96 um, spine 529.20 um),
drawn from the final DEF by `flow/lib/image.py`: four lanes around the spine,
drawn as their abstracts with the lanes' TopMetal1 straps over them, the
corridor at the die's centre where the stream and result port nets cross
the lanes straight down their pins' TopMetal1 columns, and the top's logic in
the middle of the spine.*

## Status

**The design is not signed off.** This section is true of the commit that
last changed it; each figure names the run that made it, and the run records in `runs/` hold
the detail.

**Layouts in hand.**

- Lane: run r48 (record `runs/r48_round.rst`), flow at ef70b86, built at
  cdfd5ba from synthesis to GDS and views. Each input of an SRAM, each gate
  that an SRAM output drives and each gate that an input port drives has a
  guard diode of its net within 10 um; the flow's check finds 1,977 of 1,977
  places guarded and no stray diode on the final database (`make
  check-guard-diodes-lane`).
  `make check-antenna-lane` **fails** on r48's GDS: one gate over the
  kit's antenna rule, from Metal3 up (`fanout14172/A`, a fanout buffer's
  input whose 365 um Metal3 wire reaches its driver only through Metal4;
  the flow's repair and sign-off count the driver as soon as it is on the
  net, so neither sees it; `runs/r48_round.rst`, Lane checks on the GDS).
  `make check-cut-drc-lane` had run the kit's main deck on all four cuts
  around the SRAMs with no judged marker, and its extra deck had not
  finished, when this was written (08:47). The lane's whole sign-off
  (`signoff run signoff/rcc_lane.toml -j 2 --record`, from 06:47) had
  passed lock, design, size, structure, placement, antenna, LVS,
  equivalence, routing, grid and crossings; DRC, gate simulation, mutants,
  levels, the record and the rest had no result. Sign-off's timing items,
  run alone, are in the table below.
- Top: the last finished top layout is r44's, built at 301c367 (record
  `runs/r44_round.rst`). It carries the AHB slave before 3d429cd and the
  antenna and filler faults below. No top layout from the current RTL and
  flow has finished: r48's build, from synthesis on r48's lane views
  (`make -f flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0 final
  gds`, from 06:47), was in its detailed route when this was written (08:47, 1,368 router
  violations after the iterations so far; global route: every one of its
  4,132 places guarded, -1.93 ns); the same command
  carries it on from its saved stages, or builds it again on an empty build
  folder.

**Open.**

1. **No top layout holds the AHB slave's `held_loaded` mend (3d429cd).** On
   the slave of every finished top, a fabric reset that falls just before the
   edge where `req` rises can load the held flops from a bus that the
   master's reset has cleared and still raise `req`, so the pixel side may
   execute a write with other data (interface specification, Resets). `make
   check-ahb-split` finds such writes on the older slave and none on the
   mended one (seeds 1 to 4); the top's sign-off on a layout from the
   mended RTL, equivalence and gate simulation among its items, waits for
   that layout.
2. **The top's antennas into the lanes and its fill over them are not
   measured on a layout with the flow's answer.** The top of 1cbe5fc (and
   r44) broke the kit's antenna rule on at least 57 nets into the lanes
   (worst `u_lane0/tbl_wdata[142]`, 981 on Metal4) and its filler rules over
   the lanes (TM1Fil.a1, .b, .c, TM2Fil.a1, .b) and at a lane's corner
   (M3Fil.c); sign-off's own antenna and DRC items do not see them. The flow
   now puts guard diodes at each lane input and each gate that a lane output
   drives, and leaves each layer's fill at each place to one level
   (doc/flow.rst, Global route and Final, fill and GDS). In the lane, r48's
   GDS has one gate over the antenna rule on a net that no guard diode
   covers (above). `make check-antenna-top` and `make check-cut-drc-top` have no top GDS to run
   on. The cut check's self-test has a failing case for each rule that
   1cbe5fc's top broke (ten cases, in CI).
3. **Both levels fall short of figures stated before.** Lane r48 against
   r45: setup -0.177 ns (r45 -0.236 ns) but on 19 endpoints with TNS
   -1.479 ns (r45 17, -0.945 ns); 83 slew pins at slow (r45 78); 3 SRAM
   outputs over their capacitance limit (r45 9), worst 72.85 fF (r45
   72.51 fF); clock slew 306.13 ps (r45 263.16 ps); hold passes in every
   mode (worst +0.022 ns). Top r44 against r42d: setup -1.540 ns on 214
   endpoints, TNS -73.21 ns (r42d -1.519 ns, 244, -75.6 ns), hold -0.120 ns
   and removal -0.076 ns in shift and capture (r42d passes), fanout 32 on
   `clkbuf_0_clk_ahb/X` (r42d none). The trace of the lane's setup paths is
   in `runs/r48_round.rst`, Setup paths traced.
4. **Standing misses.** The top's mutant run catches 25 of 30 against the
   bar of 26 (survivor 25, `skid_ready[0]` of the reference pairing stuck at
   1, argued equivalent in doc/verification.rst, not proved). The refit
   latency is 10 to 13 cycles at `CYCLES_PER_PIXEL` 2 and 11 to 16 at 3,
   against 10 (specification, Refit latency). The project's checks on r41
   miss the shift-mode IR drop (2.49% on VDD), the lanes' `clk_shift`
   arrivals in capture and flat timing. `signoff/pending` lists each open
   sign-off item with its figure.

Release 1.0 is commit 90eaa56, built and signed off by run r37 (record
`runs/r37_release.rst`, release notes in `doc/release.rst`): the lane and
the top each ended SIGNOFF OPEN.

CI (`.ci/run`, clean clone, empty HOME) on cdfd5ba: 12 of 12 steps passed in
50 minutes, beside the lane's r48 build.

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -0.177 ns, 19 of 12,311 endpoints, TNS -1.479 ns (func, `rst_n` to `u_blur.sum_corner[0][1]`); output setup passes; shift and capture pass | r48 sign-off, timing items run alone (r45: -0.236 ns, 17, TNS -0.945 ns; r47: -0.592 ns, 120) |
| lane hold, fast corner | >= 0 | pass in every mode (worst +0.022 ns) | r48 sign-off, timing items run alone (r45: +0.035 ns) |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 83 pins over 1 ns at slow (worst 1.882 ns) and 3 at typical; 3 SRAM output pins over their 64 fF at slow (worst 72.85 fF); two gated clock roots at fanout 32 and 16 | r48 sign-off, timing items run alone (r45: 78 and 9 pins, worst 72.51 fF; r47: 90 and 45, worst 249.7 fF) |
| lane clocks | 0.5 ns port skew, 150 ps clock slew | port skew passes; clock slew 306.13 ps at typical on 11 pins of `u_blur` | r48 sign-off, timing items run alone (r45: 263.16 ps, 10 pins) |
| lane routing, LVS, antennas | clean | clean | r45 sign-off |
| lane DRC | clean | clean (density not checked by the command; the SRAMs are the kit's black boxes) | r45 sign-off |
| lane netlist simulation, power, IR | pass, the lane's 0.6% share | pass; 32.8 mW in the workload; `check_ir.py` 0.47% in shift (r35) | r45 sign-off |
| scan shift through every chain | every flop shifts | pass: ten chains, longest 2,970 flops | `check_scan_shift.py` in r41's checks |
| partition utilization | 52% +- 1 point | 52.33% (999,333 um² of cells) | `sta_checks.py outline` in r37's checks |
| hold buffers | under 10% of cell area | lane 1.01%, top 6.60% | `sta_checks.py hold-area` in r41's checks |
| mutants | 85% (control 70%) | lane pass (r45, survivors 2, 7 and 27); top: MISS at the current RTL, 25 of 30 (83.3%) with survivors 8, 16, 19, 23 (r41's 7, 15, 19, 23, argued in doc/verification.rst) and 25 (lane 0's reference skid buffer, no test reaches it); r41 passed with 26 of 30 | r45 lane sign-off; CI's function sign-off on 582ac52 (as on 5220aa1 and 069f663) for the top |
| top setup, slow corner with OCV | WNS >= 0 at 10 ns | -1.540 ns, 214 of 11,913 endpoints, TNS -73.21 ns (the refit prediction, `u_refit.factor[0][146]` to `u_refit.factor[0][20]`); shift and capture setup pass | r44 sign-off, slack item run alone (r43: -2.074 ns, 265; r42d: -1.519 ns, 244, TNS -75.6 ns) |
| top hold | >= 0 | func passes; shift and capture: hold -0.120 ns at fast (18 endpoints, `rst_pixel_n` into `u_ahb_slave.u_rst_pixel_sync.stage[0]`; -0.011 ns at typical) and removal -0.076 ns at fast (4, `rst_fabric_n` into `u_fabric_reset.u_sync.stage[0]`) | r44 sign-off, slack item run alone (r43: pass in every mode) |
| top clocks | 0.6 ns port skew, 150 ps clock slew | pass | r44 sign-off, clocks item run alone |
| top slew, fanout, port buffers | 1 ns, 8; a buffer at each port | 41 pins over at slow (worst `u_lane1/tbl_wdata[51]` 1.584 ns), none at typical or fast; fanout 32 on `clkbuf_0_clk_ahb/X`; no pin over the capacitance limits | r44 sign-off, electrical item run alone (r43: 193 pins, worst 2.09 ns; r42d: 178, no fanout fault) |
| top global route | no overflow | 3,045 at the first route (2,965 on Metal5), taken up by the ECO stage's route | r44 (r43: 2,897; r37: 2,864) |
| top detailed route | clean | clean: the ECO stage's and the timing round's routes end with no router fault, and sign-off's routing item passes | r43 build and sign-off (r37: 832 faults) |
| top antennas | none | none (the ECO stage's route had 81 antenna nets, two diode rounds left 0; the timing round's route had 3, one diode round left 0) | r44 sign-off (r43: none; r41 and r42d: 1 net, r39: 90) |
| top LVS | clean | clean | r44 sign-off (r43: clean; r39: 1 short and 17 faults at the lanes' edges) |
| top DRC | clean | clean (the lanes are black boxes in it; density not checked by the command) | r44 sign-off (r43: clean; r39: 126 markers at the lanes' edges) |
| top macros | the lane's own views | pass | r43 sign-off |
| top power, IR, crossings, equivalence, bench, coverage | pass | pass | r43 sign-off |
| levels check | every level signed off | open: r41 read the lane's r37 run, OPEN on slack, clocks and electrical; r43's and r44's lane runs are OPEN on the same items | r41 sign-off |
| IR drop, levels added, 1.25 x heavier workload | 2% per rail | functional 0.34% (VDD) and 0.36% (VSS), pass; shift 2.49% and 2.38%, MISS (730 mW in shift; r37 2.32% and 2.39%) | `check_ir.py` on r41's final databases |
| flat timing across the levels | every mode and corner | the project's check on r41's databases (the flow's nominal extraction): func setup -1.502 ns at slow (712 endpoints; r37 -2.155 ns), func hold -0.201 ns at fast (175) and -0.182 ns at slow (8), shift and capture hold -0.084 ns at fast (139 and 146), capture setup -0.260 ns at slow (3) | `sta_checks.py flat` in r41's checks |
| port-register clocks | 0.6 ns | the project's check: the lanes' `clk_shift` arrivals in capture +0.62 to +1.24 ns from the top's mean (7 misses against 0.6 ns, as in r37), every other row within budget | `sta_checks.py port-clocks` in r41's checks |
| scan chains | ten, none over 3,000 flops | lane 2,969 and 2,970, top 2 x 2,484 | r35 scan check |
| four-state reset | no control output unknown after reset | pass, 9 outputs | `check_reset.py` in r41's checks |
| shift stagger | neighbouring groups 3 ns apart at slow | pass, closest 3.224 ns at slow (span 17.43 ns; 7.79 ns at fast) | `sta_checks.py stagger` in r41's checks |
| throughput | at most 750 cycles per 1,000 pixels | 500, also with refit samples in every tile row | bench `+test=workload` and `+test=refit_throughput` |
| refit latency | a sample's nodes in all four tables within 10 cycles of reaching the top | 10 to 13 cycles at `CYCLES_PER_PIXEL` 2, 11 to 16 at 3, for a lone sample: MISS | counted from the register stages (specification, Refit latency); no run measures it |
| outline | 4:1 | 8,047.20 x 2,010.96 um (4.002:1), 16.18 mm² (ceiling 16.4 mm²) | r27 floorplan, kept in r37 |
| channel between partitions | at most 40 um | 39.84 um | r27 floorplan, kept in r37 |
| RTL coverage | 90% lines and branches | pass | r45 lane sign-off |

![routed rcc_lane](runs/rcc_lane_routed.png)

*The lane `rcc_lane` routed, ECO'd and filled (run r48, 4,003.68 x
740.88 um): the four SRAMs along the north edge with Metal5 straps over them,
the rows beyond the line buffer at the west end, the logic strip below the
SRAMs, the TopMetal1 straps every 75.6 um, and the 1,060 signal pins gathered
at the east (root) end of the south edge. Drawn from the final DEF by
`flow/lib/image.py`.*

## RTL freeze

RTL freeze is declared at commit d194291 (assertion code and one bench test,
from the top's netlist simulation). Later RTL changes need a reason from a
report, a review or a failing test. Seven changes have been made since: the
AHB slave's reset synchronizer, the refit arithmetic with the reports of r27
and r33 as its reason, the round of r43 (`runs/r43_mends.rst`), the AHB
slave's held write data (r44, `runs/r44_round.rst`) and its `held_loaded`
flop without reset (r45, `runs/r45_round.rst`), each with a test that
failed before it: the compare stage's stall for refit samples
(`+test=refit_throughput`), the AHB slave's next and held command registers
under a fabric reset, its write data under a master whose data register
the same reset clears, and a reset bit that the held flops' load enable sees
in time and `req` does not (`make check-ahb-split`), and the assertions in
test mode (`+test=shift_refit`).

The AHB slave's `clean` flop was cleared by the `rst_pixel_n` pin itself,
and a fall of the pin next to a `clk_fabric` edge could split the slave's
decisions and hang the bus (the hazard in the specification's Clocks and
resets, case E of the design review). `make check-ahb-split` failed on it,
and `clean` is now cleared synchronously through a two-flop synchronizer in
`clk_fabric`. r35 is the first layout built from it.

The refit prediction is the one path that RTL could still shorten, and no
register can go into it. The engine writes the table in a fixed write slot,
and one more register in the loop from the factor registers through the five
products, their sum and the error would move the write to the next slot,
one grid period later. A lone sample already lands 10 to 13 cycles after
reaching the top, against the 10 that the statement of work allows. In r24 the loop's registers spread over 2.8 mm (-5.80 ns); with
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
routed top would still miss by about 1.7 ns. Built in r35, the top missed
by 2.48 ns against r34's 2.58 ns, so the routed gain was 0.10 ns. Its first mutant run caught 25 of 30, one short of the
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
model`), the RTL of both levels with the testbench (14 runs of both levels'
lists pass on the RTL at `CYCLES_PER_PIXEL` 2), netlist simulation at both
levels, coverage in CI, the constraints of all three modes, the flow of every
stage from synthesis to GDS, views and abstract at both levels, the lane's
utilization, DRC, routing, LVS, antennas, IR, mutants and shift and capture
setup (r44), the top's placement, grid, power, IR, crossings, clocks,
routing, antennas, DRC, LVS and hold (r43, on the AHB slave before the
held-data mend and on r43's lane), the scan chains through both final netlists,
the four-state reset, the stagger, hold-buffer area, the proof of the false
paths inside one clock, the AHB slave's split-reset check, the project's own
checks with their self-tests in CI, and `make signoff` as one command from an
empty `build/` to its end (r37).

What is open is listed in `signoff/pending` with its reason, in
`doc/release.rst` with each open item's cause as of the release, and in
`runs/`: the top's whole sign-off at the current RTL (r44's top), the top's
setup (the refit prediction) and slew after the ECO stage's route, the
top's hold and removal at the reset pins in shift and capture, the fanout
of the fabric clock's root, the top's mutant score, the shift-mode IR drop,
the lanes' test-clock arrivals in capture, flat timing, the lane's setup,
output setup at the seam ports, hold, slew, capacitance, fanout and one
clock branch,
the lane's mutant 2 (a survivor since r43 that no test catches; r44's
survivors 7 and 27 are argued equivalent in doc/verification.rst), the
refit latency, the levels check,
and the tester's strobe window for lane 3's chains.

## Using it

The tools come from the machine: OpenROAD, Yosys with read_slang, Verilator,
KLayout, tclsh and the IHP SG13G2 PDK in `$PDK_ROOT`. Sign-off is the installed
`signoff` command, which the project needs and does not contain; only its
SIGNOFF PASS counts as signed off. `make model` installs Debian's `rumur` if
it is missing.

| command | what it does |
| --- | --- |
| `make ci` | the CI test: function sign-off (lock, design, bench, mutants), coverage and its self-test, the lane through placement, the top's floorplan and grid, the self-tests of the project's checks, the AHB slave's split-reset check, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from synthesis to GDS and views, `signoff run` on the lane beside the top's build, then on the top (at `-j 2`, for memory), the top's levels check again once both have ended, and `make -k -j 3 checks`; a summary line a step in `build/signoff/summary/` (about five hours at eight threads in r37) |
| `make checks` | the project's checks on the built levels: scan shift through every chain, four-state reset, flat timing, outline and utilization, stagger, hold-buffer area, port-register clocks, IR drop of both workloads, the proof of the false paths inside one clock (`check-exceptions`), the antenna rule on each level's GDS with the inner metal and gates of its SRAMs and lanes (`check-antenna-lane`, `check-antenna-top`; the top's takes hours), and the kit's main and extra DRC decks on cuts of the merged GDS around each SRAM and lane (`check-cut-drc-lane`, `check-cut-drc-top`) |
| `make check-floorplan-selftest`, `make bench-cycles3`, `make bench-selftest` | the floorplan check on inputs it must fail; both levels' bench runs on the RTL built at CYCLES_PER_PIXEL 3, outside sign-off; the refit throughput run on a compare stage that stalls for every sample, which it must fail |
| `make checks-selftest`, `make coverage-selftest` | each check run on inputs it must fail |
| `make coverage` | RTL line and branch coverage of the bench runs (Verilator) |
| `make check-ahb-split` | the AHB slave with `rst_pixel_n` or `rst_fabric_n` falling next to every `clk_fabric` edge of an access, the flops of that edge taking either side of the fall at random, and every command executed in the pixel domain compared with the access on the bus (`tb/ahb_reset_split_tb.sv`) |
| `make lane-place`, `make top-place`, `make lane-final`, `make top-gds` | the flow of one level up to a stage, into `build/<level>/` |
| `make lane-views` | the lane's Liberty views, one corner per session |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC with a manifest, from a finished build, in `build/handoff/` |
| `make shift-reports` | shift and capture timing of both levels and flat, the paths between shift groups and the port registers' clocks, in `build/reports/shift/` |
| `make check-ir ir-reports` | the IR drop of both workloads, then its split by layer, the power by class and each supply tap's current |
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
| `doc/` | specification, interface, lane contract, constraints, stagger, flow, refit model, design review, verification, integration notes, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
