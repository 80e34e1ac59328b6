# Gimlet-VD

Gimlet-VD is a two-track joint Viterbi detector for an optical archival drive.
Each cycle of the detector clock it takes one 8-bit equalized sample of each
of two adjacent tracks and decides one bit per track. It subtracts the known
interference of the already-detected outer neighbor track, runs a 16-state
radix-4 trellis over a two-dimensional target that sign-LMS adapts, and
traces back through four survivor SRAMs. The block is built flat on sky130
(sky130_fd_sc_hd, eight sky130 SRAM macros) in two speed grades from one RTL:
`gimlet_vd` with the detector clock at 76 MHz (152 Mb/s) and `gimlet_vd_84`
at 84 MHz (168 Mb/s). Both have the same die, pins, function and latency in
cycles. The same RTL is synthesized for IHP SG13G2 as a reference.

![Routed layout of gimlet_vd_84](doc/layout_84.png)

The picture shows the routed layout of `gimlet_vd_84` (`signoff_84_4`),
drawn by `flow/picture.tcl`; `doc/layout.png` shows that of `gimlet_vd`
(`signoff_8`), whose routed DEF is byte for byte that of release 1.0.1.

**Release 1.1: both levels signed off, SIGNOFF PASS.** Release 1.1 is
commit eb67668. On a fresh clone of it beside the locked specification, with
an empty build folder, `make signoff` built and signed off both levels and
ended in SIGNOFF PASS for `gimlet_vd` (run `signoff_8`, 30 checks passed)
and for `gimlet_vd_84` (run `signoff_84_4`, 30 checks passed), with every own
check of each level passing, and `signoff run --release` on that build ended
in SIGNOFF PASS for both configurations (run `release_1.1`,
`runs/release_1.1.rst`). The RTL is that of release 1.0.1: the grade meets
84 MHz with it (`runs/place_84_0.rst`), so the planned RTL changes for the
grade had no cause and were not made. What changed for the grade is the
constraints (the detector period, the crossing bound and the scan port
budget follow `DET_PERIOD`), the pin placement (every pin from the list of
release 1.0.1's pins), the model and bench cases (one set for both periods,
resets of eleven clk_det cycles) and the build of both levels. The hand-off
views of each level (GDS, LEF with the same pins, Liberty and SPEF at three
corners, netlist, SDC and pin order) come from `make handoff` and `make
GRADE=84 handoff`, and `doc/integration.rst` tells an integrator how to use
them.

## Targets and results

Figures come from `signoff_8` (`gimlet_vd`) and `signoff_84_4`
(`gimlet_vd_84`) of release 1.1 unless a row names another run. Their routed
layouts are byte for byte those of `signoff_7` and `signoff_84_3`, whose
records give the details.

| Target | Specification | `gimlet_vd` | `gimlet_vd_84` |
|---|---|---|---|
| Throughput | 152 Mb/s; 168 Mb/s for the grade | 152.01 Mb/s | 168.01 Mb/s |
| clk_det setup, ss 1.60 V 100 C | 13.157 ns; 11.904 ns; 0.4 ns uncertainty, 5 % OCV | +0.757 ns | +0.823 ns (sample port) |
| ACS recursion, ss | one clk_det cycle | +0.851 ns | +1.297 ns |
| Adaptation sum into the table, ss | one clk_det cycle | +0.757 ns | +1.056 ns |
| clk_sys setup, ss | 16.0 ns, 0.5 ns uncertainty | +0.693 ns (scan input port path) | +1.067 ns (scan input port path) |
| Crossing bound | one clk_det period | 13.157 ns | 11.904 ns |
| Hold, all corners | 50 ps uncertainty | +0.124 ns (ff) | +0.123 ns (ff) |
| Scan shift, ss to ff | 25 MHz, both clock ports on one test clock | +16.939 ns setup, +0.124 ns hold | +16.755 ns setup, +0.123 ns hold |
| Port budgets | samples 5.3 ns in, decisions 6.6 ns out, stream 7.2 ns, bus 8.8 ns | samples +1.496 ns setup, +0.166 ns hold | samples +0.823 ns setup, +0.187 ns hold |
| Pass-through bus | exactly two clk_sys stages | 2 clk_sys edges in every bench run | 2 clk_sys edges in every bench run |
| Outline | 1.2 : 1, 46 % at the start; die 4,640,000 to 4,670,000 um2 | die 2366.24 x 1972.00 um (4,666,225 um2), 46.3 % at the floorplan, 47.3 % routed | the same die, 47.3 % routed |
| Pins | release 1.0.1's positions and layers | 353 of 353 | 353 of 353 |
| Layers | signals met1 to met4, power met4 and met5 | 0 router violations | 0 router violations |
| Placed cells | about 36,000 (estimate), at most 72,000 | 32,150 | 32,516 |
| Static IR drop | 3 % per rail; SRAMs at 5 mW, 5.6 mW in the grade | 0.37 % (estimate) | 0.42 % (estimate) |
| clk_det insertion delay, ss / tt / ff | not a target | 4.40 / 2.44 / 1.63 ns, skew 0.476 ns | 3.62 / 1.99 / 1.32 ns, skew 0.338 ns |
| Power on the workload | not a target | 115.2 mW (estimate) | 127.1 mW (estimate) |
| SRAM read paths, half cycle | not a target | +4.16 ns, growth factor 13.4 (estimate) | +3.79 ns, growth factor 9.9 (estimate) |
| DRC, LVS | kit deck, no waiver | 0 markers, clean | 0 markers, clean |
| Coverage | 90 % lines and branches | 100 %, 99.6 % | 100 %, 99.6 % |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| Port requirement 1 | kit mapping only in wrappers | only `rtl/kit/sky130` and `rtl/kit/ihp` differ | the same RTL |
| Port requirement 2 | IHP and sky130 netlists give the same streams and latency | IHP synthesized and sky130 routed netlists identical on all 12 runs, 1034 clk_det cycles to the first decision | the same at 11.904 ns |
| Hand-off constraints | stand alone | port slack equal to flat timing within 0.0001 ns | the same |

Figures on SRAM paths, power and IR drop rest on the SRAMs' typical-only
models and are estimates. The `gimlet_vd` figures of the ACS recursion, the
ports and the SRAM reads are those of `runs/limiting_paths.rst`, whose
layout `signoff_8` reproduced byte for byte.

## Closed and open

Closed: every sign-off check and every target of both levels, and release
1.1 (`signoff_8`, `signoff_84_4`, `release_1.1`). The project's own checks
passed for each level in the same run: the floorplan check with every pin
against the release 1.0.1 list, the four-state reset simulation, the
no-neighbor probe at the level's period, the scan shift through all eight
chains of the routed netlist, the IHP against sky130 routed netlist
comparison, and the hand-off view and constraint check. `signoff/pending` is
not present.

Open: nothing against the targets. The placed cell count of both grades is
below the plan's estimate of about 36,000, with CROSS_TAPS already at its
largest value, 3 (`runs/trial_synthesis.rst`).

Known weaknesses, found by reasoning or by a probe and left as they are:

- Mutant survivors. Of the first draw, an inverted `~seg_start` in the
  aligner's advance, a page age without reset, bit 5 of the segment count
  once it has saturated at 2^20 steps, and a survivor write enable stuck on
  in gaps survive. `runs/mutants.rst` gives each argument; none was answered
  by a change of the design. The second draw was not run again on the
  cases of release 1.1. One draw's mutant can sit in one of the two per-bank
  copies of an aligner line, so a case that uses only one bank can miss it.
- The IHP reference netlist is not laid out. OpenSTA finds hold misses at
  its SRAM inputs and reset recovery misses that only a layout with reset
  trees and hold repair would close (`runs/ihp_reference.rst`). Both
  netlists are compared without delays.
- The SRAMs have typical views only, so the SRAM paths, power and IR drop are
  estimates, and the kit's density rules were not run since no fill is
  drawn.
- The worst clk_sys path in mode `func` is a scan input port path with the
  scan budget of half the clk_det period, although scan is off in that mode.
- The clock tree settings tried for lower insertion delay in the grade all
  made the tree deeper or its spread larger (`runs/cts_84.rst`); the grade
  keeps the tree settings of `gimlet_vd`, and its lower insertion comes with
  its own netlist and placement.
- The grade's layout moves with small changes of its database.
  `place_84_0`, whose pins the pin placer put at the same positions that the
  list now gives, placed differently from `signoff_84_1` and `signoff_84_3`
  and had less setup slack after routing (+0.326 ns against +0.822 ns). The
  two builds with pins from the list gave the same figures.
- The probe behind `make check-no-neighbor` reads nets inside the block, so
  it runs on the RTL only. A `rst_sys_n` that falls within the synchronizer's
  setup time of a clk_det edge may be seen one edge later, which moves the
  first flagged pair by one; the bench drives resets 1 ns after an edge, so
  no run shows that case (`runs/no_neighbor.rst`).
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
| `make ci` | the landing checks: function sign-off of `gimlet_vd` (lock, design, bench, mutants, coverage) and of `gimlet_vd_84` (lock, design, bench), the SRAM edge assertion test, then for each level synthesis, floorplan and placement with their checks, early sign-off of the placed layout and equivalence of the placed netlist |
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
| `make signoff` | rebuilds both levels from clean build folders, one after the other, and runs the whole sign-off and the own checks of each |
| `GRADE=84` | on any target above, works on `gimlet_vd_84` in `build/84` instead of `gimlet_vd` in `build` |
| `make check-no-neighbor-both` | the no-neighbor probe at both periods |
| `python3 model/generate_cases.py` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. Both levels read the
same constraints, which take the detector period from `DET_PERIOD`; the
Makefile sets it from `GRADE`. Each stage is redone
only when the content of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | RTL, one module per file; `rtl/kit/` holds the per-kit wrappers |
| `tb/`, `tests/` | testbench, generated bench cases, inputs of the own checks |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and hand-off stages |
| `scripts/` | the own check scripts and small helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of both levels, their shared settings and the specification's limits |
| `designs/` | the design file of `gimlet_vd_84` (that of `gimlet_vd` is `design.json`) |
| `runs/` | the table of runs and a record of each run that decided something |
