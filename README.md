# Gimlet-VD

Gimlet-VD is a two-track joint Viterbi detector for an optical archival drive.
Each cycle of the detector clock it takes one 8-bit equalized sample of each
of two adjacent tracks and decides one bit per track. It subtracts the known
interference of the already-detected outer neighbor track, runs a 16-state
radix-4 trellis over a two-dimensional target that sign-LMS adapts, and
traces back through four survivor SRAMs. The same RTL is built flat on sky130
(sky130_fd_sc_hd, eight sky130 SRAM macros) as three levels, each signed off
on its own:

| Level | Detector clock | Die | Pins | Sign-off |
|---|---|---|---|---|
| `gimlet_vd` | 76 MHz, 152 Mb/s | 2366.24 x 1972.00 um, 4,666,225 um2 | release 1.0.1's | SIGNOFF PASS (`signoff_9`) |
| `gimlet_vd_84` | 84 MHz, 168 Mb/s | the same | release 1.0.1's | SIGNOFF PASS (`signoff_84_5`) |
| `gimlet_vd_c`, compact derivative | 76 MHz, 152 Mb/s | 2030.44 x 1691.84 um, 3,435,180 um2 (26 % smaller) | its own, `flow/pins_c.csv` | SIGNOFF PASS (`signoff_c_1`) |

All three have the same function and latency in cycles, ports, clocks, port
budgets, supply and test. The same RTL is synthesized for IHP SG13G2 as a
reference.

![Routed layout of gimlet_vd_c](doc/layout_c.png)

The picture shows the routed layout of the compact derivative `gimlet_vd_c`
(`signoff_c_1`), drawn by `flow/picture.tcl`; `doc/layout.png` shows that of
`gimlet_vd` (`signoff_9`) and `doc/layout_84.png` that of `gimlet_vd_84`
(`signoff_84_5`).

**Release 1.3: the compact derivative, signed off with the other two
levels.** `gimlet_vd_c` puts release 1.2's RTL on a core of 2005.60 x
1670.08 um at 62 % starting utilization, with every target of `gimlet_vd`.
`make GRADE=c signoff-level` at commit a3c6d74 ended in SIGNOFF PASS, 29
checks passed, with every own check of the level passing (`signoff_c_1`,
`runs/signoff_c_1.rst`): 95.14 mW on the workload (goal 103.6 mW), setup
+1.497 ns at ss, hold +0.132 ns at ff, 0.27 % static drop. No change of the
RTL or of the flow reached `gimlet_vd` or `gimlet_vd_84`: their floorplan,
placed, clock tree and routed DEFs, rebuilt at a3c6d74, are byte for byte
those of release 1.2, so `signoff_9` and `signoff_84_5` stand for them.
`make signoff` builds and signs off all three levels in one run.

Release 1.3 is commit fff5b54. On a fresh clone of it beside the locked
specification, with an empty build folder, `make signoff` rebuilt the three
levels in 66.6 minutes and ended in SIGNOFF PASS, 30 checks passed, on each
(`signoff_11`, `signoff_84_7`, `signoff_c_2`), with every own check passing;
the two released levels' DEFs were byte for byte those of release 1.2
rebuilt at 09239b5, and the derivative's that of `signoff_c_1`. `signoff run
--release` then passed on all three configurations, and `.ci/run` passed on
a fresh clone in 5.7 minutes (`release_1.3`, `runs/release_1.3.rst`).

The derivative follows the plan's first floorplan (`runs/place_c_0.rst`,
specification section "Compact derivative gimlet_vd_c"), with four changes,
each made for a reason in a run's report:

- The channel between the neighbor RAMs is 60 um, not 40: at 40 um it
  reached 157 % at placement and 22 edges over capacity once the crossing's
  registers sat under it (`place_c_0`, `place_c_2`).
- The stream receiver and the crossing's clk_sys registers are held in a
  region of the clk_sys strip under their pins, since the receiver had
  drifted 700 um west and the clk_sys port registers spread 0.565 ns from
  their mean (0.5 allowed, `place_c_0`).
- The crossing's clk_det registers are held in a region under the channel,
  since with the receiver they had moved into the strip and the clk_det tree
  reached over the RAMs for them, 1.5 ns later (`place_c_1`).
- Stage 1's region fills the 83 um gap between `u_neighbor_ram1` and
  `u_delay_ram_b`, so it is 63 x 199 um rather than about 100 x 150, and the
  floorplan check allows it 200 um of reach from the `bus_in` pins.

Scan chain 0 starts at the register nearest `scan_in[0]`, bus stage 2,
which turned the `scan_in[0]` path of design review CD3 from +0.331 ns in
the layout's own report to +1.555 ns (`place_c_3`, `place_c_5`, `signoff_c_1`).

## Release 1.2

Release 1.2 is commit 09239b5. It cut the power on the workload by 18 % on
`gimlet_vd` (115.2 to 94.3 mW, goal 103.6 mW) and by 19 % on `gimlet_vd_84`
(127.1 to 103.1 mW, goal 114.4 mW), with the same streams cycle for cycle,
the same clocks, port budgets, die and pins. `make signoff` on a fresh clone
of 09239b5 reproduced both routed layouts byte for byte and ended in SIGNOFF
PASS for both levels (`signoff_10`, `signoff_84_6`), and `signoff run
--release` passed on both configurations (`runs/release_1.2.rst`).

What changed, in order of gain:

- The SRAM port clocks pass through the kit's clock gate in `sram_2p` of
  both kits, enabled in the access cycle and the cycle after it, so every
  access is still followed by a deselected edge (design review PR2). This
  saves 15.1 mW of SRAM power at 76 MHz and 16.4 mW at 84 MHz.
- The pair buffer of `output_reversal` and the event queue of
  `decision_output` are clocked in groups, each group only in a step that
  writes one of its entries, their existing load condition (5.7 and 7.6 mW).
- The clock gates are placed at their sinks, the fences are lifted while the
  tree is built and the leaves are wider (`runs/cts_power.rst`, 0.7 and 1.6
  mW on top of the register groups).
- The reset of clk_det gets its own buffer tree after placement and keeps it
  until the wires are extracted, since repair had strung it 57 buffers deep
  and its recovery paths had become the limit. The routed stage judges slew
  again after each repair round.

`runs/power_0.rst` gives where the power of release 1.1 went, and
`runs/signoff_9.rst` and `runs/signoff_84_5.rst` give each measure's saving
and the before-and-after tables. `doc/integration.rst` tells an integrator
how to use the hand-off views of each level (`make handoff`, `make GRADE=84
handoff`, `make GRADE=c handoff`), with the derivative's outline, pins and
figures beside the other two.

## Targets and results

Figures come from `signoff_9` (`gimlet_vd`) and `signoff_84_5`
(`gimlet_vd_84`) of release 1.2 and from `signoff_c_1` (`gimlet_vd_c`) of
release 1.3, with the limiting paths of `make limiting-paths` on their
parasitics, unless a row names another run. The derivative's targets are
those of `gimlet_vd` but for its outline and pins.

| Target | Specification | `gimlet_vd` | `gimlet_vd_84` | `gimlet_vd_c` |
|---|---|---|---|---|
| Throughput | 152 Mb/s; 168 Mb/s for the grade | 152.01 Mb/s | 168.01 Mb/s | 152.01 Mb/s |
| Power on the workload, tt | at most 103.6 mW; 114.4 mW for the grade; 103.6 mW for the derivative | 94.30 mW (estimate) | 103.14 mW (estimate) | 95.14 mW (estimate) |
| clk_det setup, ss 1.60 V 100 C | 13.157 ns; 11.904 ns; 0.4 ns uncertainty, 5 % OCV | +1.562 ns (adaptation sum) | +0.957 ns (ACS recursion) | +1.497 ns (adaptation sum) |
| ACS recursion, ss | one clk_det cycle | above +1.562 ns (not among the worst paths) | +0.957 ns | +1.518 ns |
| Adaptation sum into the table, ss | one clk_det cycle | +1.562 ns | above +0.957 ns (not among the worst paths) | +1.497 ns |
| clk_sys setup, ss | 16.0 ns, 0.5 ns uncertainty | +0.837 ns (scan input port path) | +0.754 ns (scan input port path) | +1.555 ns (scan input port path) |
| Crossing bound | one clk_det period | 13.157 ns | 11.904 ns | 13.157 ns |
| Hold, all corners | 50 ps uncertainty | +0.136 ns (ff) | +0.096 ns (ff) | +0.132 ns (ff) |
| Scan shift, ss to ff | 25 MHz, both clock ports on one test clock | +17.143 ns setup, +0.136 ns hold | +16.753 ns setup, +0.096 ns hold | +16.478 ns setup, +0.132 ns hold |
| Port budgets | samples 5.3 ns in, decisions 6.6 ns out, stream 7.2 ns, bus 8.8 ns | samples +1.975 ns setup, +0.151 ns hold | samples +1.536 ns setup, +0.164 ns hold | samples +1.994 ns setup, +0.164 ns hold |
| Pass-through bus | exactly two clk_sys stages | 2 clk_sys edges in every bench run | 2 clk_sys edges in every bench run | 2 clk_sys edges in every bench run |
| Outline | 1.2 : 1, 46 % at the start, die 4,640,000 to 4,670,000 um2; derivative 62 % at the start, die 3,420,000 to 3,470,000 um2 | die 2366.24 x 1972.00 um (4,666,225 um2), 47.4 % routed | the same die, 47.4 % routed | die 2030.44 x 1691.84 um (3,435,180 um2), 62.46 % at the floorplan, 64.3 % routed |
| Pins | release 1.0.1's positions and layers; derivative its own positions, release 1.0.1's edges, order and layers | 353 of 353 | 353 of 353 | 353 of 353 at `flow/pins_c.csv`, release 1.0.1's edges, order and layers |
| Layers | signals met1 to met4, power met4 and met5 | 0 router violations | 0 router violations | 0 router violations |
| Placed cells | about 36,000 (estimate), at most 72,000 | 32,963 | 32,946 | 33,986 |
| Static IR drop | 3 % per rail; SRAMs at 5 mW, 5.6 mW in the grade | 0.31 % (estimate) | 0.34 % (estimate) | 0.27 % (estimate) |
| clk_det insertion delay, ss / tt / ff | not a target | 4.30 / 2.39 / 1.60 ns, skew 0.494 ns | 3.33 / 1.85 / 1.22 ns, skew 0.385 ns | 3.82 / 2.11 / 1.40 ns, skew 0.467 ns |
| SRAM read paths, half cycle | not a target | +4.48 ns, growth factor 14.8 or more (estimate) | +3.67 ns, growth factor 16.7 or more (estimate) | +3.62 ns, growth factor 13.3 or more (estimate) |
| SRAM input hold, ff | not a target | +0.163 ns | +0.223 ns | +0.220 ns |
| DRC, LVS | kit deck, no waiver | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| Coverage | 90 % lines and branches | 100 %, 98.9 % | 100 %, 98.9 % | 100 %, 98.9 % |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (second draw 29 of 30, 20 of 20) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Port requirement 1 | kit mapping only in wrappers | only `rtl/kit/sky130` and `rtl/kit/ihp` differ, both with the SRAM port gates | the same RTL | the same RTL |
| Port requirement 2 | IHP and sky130 netlists give the same streams and latency | IHP synthesized and sky130 routed netlists identical on all 12 runs, 1034 clk_det cycles to the first decision | the same at 11.904 ns | IHP synthesized and routed netlists identical on all 12 runs, 1034 clk_det cycles to the first decision |
| Hand-off constraints | stand alone | checked against flat timing by `make check-handoff` | the same | checked against flat timing by `make GRADE=c check-handoff` |

Figures on SRAM paths, power and IR drop rest on the SRAMs' typical-only
models and are estimates. The insertion delays are sign-off's clock
arrival figures.

## Closed and open

Closed: every sign-off check and every target of all three levels, the
power goals and the derivative's die-area goal included: `gimlet_vd`
(`signoff_9`) and `gimlet_vd_84` (`signoff_84_5`) of release 1.2, whose
layouts the release 1.3 flow rebuilds byte for byte, and `gimlet_vd_c`
(`signoff_c_1`). The project's own checks passed for each level in the same
run as its sign-off: the floorplan check with every pin against the level's
pin list (release 1.0.1's, or `flow/pins_c.csv` for the derivative), the
four-state reset simulation, the no-neighbor probe at the level's period,
the scan shift through all eight chains of the routed netlist, the IHP
against sky130 routed netlist comparison, and the hand-off view and
constraint check. The SRAM edge assertions run in every bench run of every
level and fail on broken copies (`make test-sram-gate-check`,
`runs/edge_assertions.rst`). The derivative's floorplan check fails on a
copy with a survivor bank in the bus corridor and on one moved pin (`make
GRADE=c test-floorplan-check`). `signoff/pending` is not present.

Open: nothing against the targets. Release 1.3 (`signoff_11`,
`signoff_84_7`, `signoff_c_2`, `release_1.3`) is closed.

Known weaknesses, found by reasoning or by a probe and left as they are:

- The derivative's clk_sys port registers lie 0.436 ns from their mean
  arrival at ss (0.5 ns allowed), a margin of 0.064 ns. The tree builder's
  result moves with small changes of the placement: `place_c_3`, which
  differed from `place_c_5` only in the order of scan chain 0, spread them
  0.881 ns. A change of the derivative's placement is judged by this figure
  first (`runs/place_c_0.rst`).
- Stage 1's region of the derivative is 63 x 199 um, the width of the gap
  between `u_neighbor_ram1` and `u_delay_ram_b`, not about 100 x 150 um,
  and the floorplan check allows the stage 200 um of reach from the pins
  (187.2 um in `signoff_c_1`). The foot of that region is the derivative's
  most congested spot at placement (153.8 % on vertical edges), which
  detailed routing cleared.
- The derivative's placement stage reports -2.874 ns at ss on the
  adaptation sum into `eb[280]` of the expected table, where an `o32a_1`
  and a `nand2_1` drive 0.19 and 0.08 pF of wire that repair has not yet
  sized (`gimlet_vd`: +0.725 ns at the same stage). The repair stage after
  placement closes it, and the routed path has +1.497 ns or more; the
  derivative's slack at ss rests on that repair more than `gimlet_vd`'s.
- Equivalence with release 1.1 is proven by the equivalence checker outside
  the SRAM wrappers only, with the clock gates taken as enables, and the
  wrapper's edge rule by a formal proof of its own. That a macro behind the
  gated clock behaves as one on the free clock rests on an argument from the
  kit's model and design review PR2 (`runs/equivalence_1.2.rst`). The IHP
  wrapper has no proof of its own.
- The expected table (648 flip-flops) stays clocked in every step. A gate
  for it needs an enable that is high whenever its next value can differ,
  proven by a sequential check from reset, and the goals were met without
  it (design review PR1).
- The 5,000 `rebuffer*` cells of placement's own buffering still draw about
  10 mW, mostly in the wires that they drive. The tries to place without
  them or to recover power cost more than they saved (`runs/cts_power.rst`).
- The tree builder's result moves with small changes of the placement:
  among runs with the same settings, clock power spanned 9.70 to 10.24 mW
  and 10.69 to 11.53 mW on the SRAM-gated netlist (`runs/cts_power.rst`).
- The grade's worst setup at ss is +0.753 ns against release 1.1's +0.822
  ns. It is the scan input port path into clk_sys, whose `func` budget
  counts from the mean clk_det arrival while the clk_sys tree is now 0.22 ns
  later than the clk_det tree at ss. The clk_det paths gained slack.
- Mutant survivors. The first draw leaves an inverted `~seg_start` in the
  aligner's advance, a page age without reset, bit 5 of the segment count
  once it has saturated, and a pair group without reset; the second draw a
  clock inversion at an idle shadow gate. `runs/mutants.rst` gives each
  argument; none was answered by a change of the design. The mutant check
  reads the RTL without assertions, so a wrapper whose deselected edge is
  dropped is caught only by the edge assertions. A queue mutant drawn on an
  intermediate version of the groups is listed there as a weakness of the
  cases.
- The IHP reference netlist is not laid out. OpenSTA finds hold misses at
  its SRAM inputs and reset recovery misses that only a layout with reset
  trees and hold repair would close (`runs/ihp_reference.rst`). Both
  netlists are compared without delays.
- The SRAMs have typical views only, so the SRAM paths, power and IR drop are
  estimates, the power leaves out glitches, and the kit's density rules were
  not run since no fill is drawn.
- The probe behind `make check-no-neighbor` reads nets inside the block, so
  it runs on the RTL only (`runs/no_neighbor.rst`).
- Resets shorter than the specified minimum (128 ns, and 10 clk_det cycles
  at 76 MHz or 11 at 84 MHz) can corrupt the bank and configuration
  handshakes between the domains (seen in the failing variant of `make
  prove-header-ready`); the block relies on the specified minimum.

## Building and testing

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence checker), OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys's slang frontend, Python 3 and the
`signoff` command, which is the project's sign-off. The kits are read from
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: function sign-off of `gimlet_vd` (lock, design, bench, mutants, coverage) and of `gimlet_vd_84` (lock, design, bench), the SRAM edge assertion test, then for each of the three levels synthesis, floorplan and placement with their checks, early sign-off of the placed layout and equivalence of the placed netlist, and the floorplan check's failing test for `gimlet_vd` and `gimlet_vd_c` |
| `make bench` | the testbench on the RTL, through `signoff` |
| `make synth`, `make synth-ihp` | sky130 and IHP netlists |
| `make floorplan place cts route finish` | the layout stages, each saved in `build/flow` |
| `make handoff`, `make check-handoff` | GDS, LEF, Liberty, SPEF, netlist, SDC and pin order, and their check against flat timing; `make test-handoff-sdc-check` shows the SDC check failing |
| `make check-floorplan`, `make check-final-layout` | the placed and routed layout against the floorplan and scan targets, and every pin against release 1.0.1's pin list; `make test-floorplan-check` shows the check failing, on one moved `bus_in` pin among others |
| `make release-pins RELEASE_DEF=...` | writes `flow/release_pins.csv`, the pin list that the floorplan places every pin from, from release 1.0.1's final DEF |
| `make check-reset-x`, `make check-scan-shift`, `make check-ihp-compare` | the project's own checks; each has a `test-...` target that shows it failing |
| `make timing-ihp`, `make record-ihp-compare` | OpenSTA timing of the IHP reference netlist, and the comparison tables of `runs/ihp_reference.rst` from the last `make check-ihp-compare` |
| `make check-no-neighbor`, `make test-no-neighbor-check` | the probe that compares every pair's `decision_no_neighbor` with the neighbor term of its own step on all bench runs of the RTL and traces each link drop, and the flowing-drop cases failing on RTL copies whose flag rises one pair late or early |
| `make test-delay-age-check` | shows the delay-line age assertion firing on a copy of the RTL that writes a step early |
| `make test-sram-gate-check` | shows the SRAM port edge assertions firing on a copy whose port gates drop the deselected edge, and the capture edge assertion firing on a copy that captures a survivor word one edge late |
| `make prove-header-ready`, `make test-header-ready-proof` | the proof that a free bank is open and no configuration transfer is in flight at every packet header (SymbiYosys), and the same property failing with resets shorter than the specification allows |
| `make power-breakdown SIGNOFF_RUN=...` | the power of a sign-off run folder by group, unit, SRAM port, clock, repair cell and register gating (`runs/power_0.rst`) |
| `make prove-sram-edges`, `make test-sram-edges-proof` | the proof that each port clock of the sky130 SRAM wrapper has an edge exactly in every enabled cycle and the one after (SymbiYosys), with every other macro pin equal to release 1.1's wrapper, and both proofs failing on broken inputs |
| `make equivalence-release` | the synthesized netlist against release 1.1's RTL with release 1.2's SRAM wrapper, each clock gate taken as an enable (`make equivalence-release-whole` shows why release 1.1's wrapper cannot be used: the macro clock pins differ) |
| `make signoff` | rebuilds all three levels from clean build folders, one after the other, and runs the whole sign-off and the own checks of each |
| `GRADE=84`, `GRADE=c` | on any target above, works on `gimlet_vd_84` in `build/84` or on the compact derivative `gimlet_vd_c` in `build/c` instead of `gimlet_vd` in `build` |
| `make GRADE=c compact-pins COMPACT_DEF=... COMPACT_RUN=...` | writes `flow/pins_c.csv`, the derivative's pin list, from its first accepted routed layout (`place_c_5`); `make GRADE=c test-floorplan-check` shows the derivative's check failing on a survivor bank in the bus corridor and on one moved pin |
| `make check-no-neighbor-both` | the no-neighbor probe at both periods |
| `python3 model/generate_cases.py` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. All three levels read
the same constraints, which take the detector period from `DET_PERIOD`; the
Makefile sets it from `GRADE`. The derivative's configuration adds
`flow/compact.tcl` (outline, macro placement, regions) to the shared flow
and places its pins from `flow/pins_c.csv`. Each stage is redone
only when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL, one module per file; `rtl/kit/` holds the per-kit wrappers |
| `tb/`, `tests/` | testbench, generated bench cases, inputs of the own checks |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and hand-off stages; the pin lists of release 1.0.1 and of the derivative |
| `scripts/` | the own check scripts and small helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of the three levels, their shared settings and the specification's limits |
| `designs/` | the design files of `gimlet_vd_84` and `gimlet_vd_c` (that of `gimlet_vd` is `design.json`) |
| `runs/` | the table of runs and a record of each run that decided something |
