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

**The design is not signed off.**

**Faults in the layouts of 1cbe5fc that sign-off does not show.** Measured on
the GDS with the SRAMs' and lanes' inner metal and gates, the lane broke the
kit's antenna rule on one net into an SRAM (`u_bank2.u_macro/B_ADDR[1]`, 221
on Metal4 against 200) and the top on at least 57 nets into the lanes (worst
`u_lane0/tbl_wdata[142]`, 981 on Metal4). The top's merged GDS broke the
kit's filler rules over the lanes (TM1Fil.a1, TM1Fil.b, TM1Fil.c, TM2Fil.a1,
TM2Fil.b), where the lane's TopMetal1 and TopMetal2 fill met the top's, and
at a lane's corner (M3Fil.c). The flow now puts a guard diode beside each
input of an SRAM or lane and each gate that one drives, and in the lane
beside each input port and the gate it drives, and leaves each layer's fill
at each place to one level (doc/flow.rst, Global route and Final, fill and
GDS); `make check-antenna` measures the rule on each level's GDS as above,
and `make check-cut-drc` runs the kit's main and extra DRC decks where the
levels meet on the merged GDS (around each SRAM of the lane and each lane of
the top).

Run r47 (record `runs/r47_round.rst`) builds both levels with these changes
from synthesis, the lane's flow at 7b385c5 and the top's at 799c21e (the
netlists are r45's and r46's); the checks ran at 29e7ef3. **The lane** is
laid out to GDS and views: `make check-antenna-lane` finds no marker, `make
check-cut-drc-lane` no judged marker around its four SRAMs, and its GDS holds
no TopMetal1 or TopMetal2 fill, so the lane's part of the faults above is
gone. But the guard diodes cost the lane timing: most of them stand over
30 um from the other pins of their nets, and its sign-off finds setup
-0.592 ns (r45 -0.236 ns) and SRAM outputs at up to 249.7 fF (r45 72.51 fF).
**The top** is not laid out yet: its build was in the ECO stage's route when
this was written, so the top's antennas into the lanes and its fill over
them are not measured on any layout that holds the changes, and every top
figure below is from r44, a layout with the faults above.

Release 1.0 is commit 90eaa56, built and
signed off by run r37 (record `runs/r37_release.rst`, release notes in
`doc/release.rst`): the lane and the top each ended SIGNOFF OPEN.

Since then the RTL has had three rounds of mends (records
`runs/r43_mends.rst`, `runs/r44_round.rst` and `runs/r45_round.rst`): the
compare stage no longer stalls both input streams for each refit sample, the
AHB slave keeps a fabric reset from launching a partly cleared or partly
loaded command or one with write data that a master in reset put on the bus
(in r45 `held_loaded` lost its reset, so that no reset can decide the held
flops' load at the edge where `req` rises), every assertion is off while
`test_mode` is 1, and the finish stage extracts each corner for the views
and the hand-off. Run r46 (record `runs/r46_round.rst`, at fb5b6d3) rebuilt both levels from an empty build folder: the lane repeats r45 to the digit and its whole sign-off again ends SIGNOFF OPEN with 26 passed; the top reached the end of its ECO stage (no antenna net left) and its timing stage, finish, GDS and sign-off have not run. Run r45 lays the lane out at 582ac52 and the top at 5597e8c
(later commits change documents and records only): the lane from r43's ECO
database, whose
netlist is the same, through two timing rounds that read the constraints
after the extraction (`flow/rcc_lane/eco_timing.tcl`), and the top from
synthesis on r45's lane, with the reset pins' hold timed in the test modes,
a fanout split under clock buffers with more than 8 loads, and two timing
rounds. r45's top build (from 23:39, after a first build whose constraints
counted a test-mode input delay into the resets' bounds was stopped) had
reached the ECO stage's diode rounds at 02:45: the flow read -1.97 ns at the
global route, and the tree stage had left `clkbuf_0_clk_ahb` at 8 loads, so
the ECO stage's fanout split added none. Its timing stage, finish, GDS and
sign-off had not run when this file was written, so the top rows below are
r44's and r43's. The build continues from its saved stages with `make -f
flow/flow.mk BLOCK=pelmo_rcc NUM_THREADS=8 LANE_REBUILD=0 final gds`.

- Lane (r47 sign-off, `signoff run signoff/rcc_lane.toml -j 2 --record`,
  not ended when this was written: mutants, levels and the record had no
  result): lock, design, structure, size, crossings, placement, antenna,
  grid, equivalence, power, LVS, parasitics, corners, coverage, routing, IR,
  macros, bench, exceptions, constrained, SDC, gate simulation and RTL pass.
  DRC ended in ERROR: its front-end, back-end and well runs passed, and the
  run of the extra rules had not finished after the command's 180 minutes,
  with the top's build, the cut DRC and CI running beside it (r45's lane
  DRC passed on a machine with less load). The extra rules are not signed
  off on r47's lane. Open: setup -0.592 ns at slow (120 endpoints, TNS -13.92 ns,
  `rst_n` through its fanout tree); slew 90 pins at slow and SRAM data
  inputs at typical and fast, capacitance 45 pins (SRAM outputs, worst
  249.7 fF against 64 fF), fanout on two gated clock roots; clock slew
  222.67 ps on 12 pins. Hold in every mode (worst +0.041 ns), output setup
  and shift and capture setup pass. The last complete lane sign-off is
  r45's (and r46's, the same layout): SIGNOFF OPEN with 26 passed, setup
  -0.236 ns, 78 slew pins, 9 capacitance pins, clock slew 263.16 ps; that
  layout carries the antenna fault and the upper-layer fill above.
- Top (r44): built from synthesis at the mended AHB slave on r44's lane to
  GDS (14:27 to 18:31; the ECO stage's route clean, no antenna net after the
  diode rounds). Its timing items, run alone (`signoff run
  signoff/pelmo_rcc.toml --only lock,design,slack,electrical,clocks -j 2`):
  setup -1.540 ns at slow in func (214 endpoints, TNS -73.21 ns, the refit
  prediction; r43 -2.074 ns, r42d -1.519 ns with 244 endpoints and TNS
  -75.6 ns), func hold passes, and new misses in shift and capture: hold
  -0.120 ns at fast on 18 endpoints from `rst_pixel_n` and removal -0.076
  ns on 4 from `rst_fabric_n`, which the flow's constraints never time
  (false hold from both reset pins, as in func); slew 41 pins at slow (r43
  193), fanout 32 on the fabric clock's root as in r43; clocks pass. The
  full sign-off (`-j 2 --record`) started at 18:32 and passed lock, design,
  size, structure, LVS, equivalence, bench, placement, DRC, grid and
  antennas; it was stopped before the other items had results. The top rows
  below for slack, hold, clocks and electrical are r44's, the others r43's.
- Top (r43, the AHB slave before the held-data mend, on r43's lane): its
  sign-off passed every item but slack and electrical that had ended (DRC,
  LVS, routing, antennas, IR, power, equivalence, bench, gate simulation and
  the constraint items among them), and was stopped before mutants, levels
  and the record had results. Rows below that name r41 or r42d are from
  runs on the RTL before the mends and on r37's lane.
- The project's checks (`make checks`) were last run on r41. They passed
  outline, hold area, stagger, reset, scan and exceptions, and missed port
  clocks (the lanes' `clk_shift` in capture), flat timing and the shift-mode
  IR drop (2.49% on VDD).
- The top's mutant run at the current RTL catches 25 of 30 against the bar
  of 26: survivor 25 (`skid_ready[0]` of the reference pairing stuck at 1)
  is new. It differs only while lane 0's reference skid buffer is full and
  another lane's is not, which the compare stage's stall for refit samples
  used to cause. A probe over the top's 12 bench runs at 7143c5d saw no such
  cycle (546 with the stalling compare stage), and doc/verification.rst
  argues it equivalent; that is not a proof, and the item stands in
  `signoff/pending`.
- The refit latency misses the statement of work: a lone sample lands 10 to
  13 cycles after reaching the top at `CYCLES_PER_PIXEL` 2 and 11 to 16 at 3,
  against 10 (specification, Refit latency).
- CI (`.ci/run`, clean clone, empty HOME) on 582ac52: 12 of 12 steps passed
  in about 47 minutes, beside the lane's timing stage.

| target (statement of work) | limit | measured | from |
| --- | --- | --- | --- |
| lane setup, slow corner with OCV, extracted | WNS >= 0 at 10 ns | -0.236 ns, 17 of 12,311 endpoints, TNS -0.945 ns (func, `rst_n` to `u_blur.sum_corner[0][1]`); output setup passes; shift and capture pass | r45 sign-off (r44: -0.314 ns, 46, output setup -0.157 ns; r37: -1.57 ns, 592, no output miss) |
| lane hold, fast corner | >= 0 | pass in every mode (worst +0.035 ns) | r45 sign-off (r44: -0.053 ns, 12; r37: -0.061 ns, 28) |
| lane slew, capacitance, fanout | 1 ns, 300 fF, 8 | 78 pins over 1 ns at slow (worst 1.968 ns); 9 SRAM output pins over their 64 fF (worst 72.51 fF); two gated clock roots at fanout 32 and 16 | r45 sign-off (r44: 80 and 9 pins; r37: 406 and 11) |
| lane clocks | 0.5 ns port skew, 150 ps clock slew | port skew passes; clock slew 263.16 ps at typical on 10 pins of `u_blur` | r45 sign-off (r44: 265.7 ps, 8 pins) |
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

*The lane `rcc_lane` routed, ECO'd and filled (run r45, 4,003.68 x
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
