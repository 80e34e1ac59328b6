# Gimlet-VD

Gimlet-VD is a two-track joint Viterbi detector for an optical archival drive.
Each cycle of the 76 MHz detector clock it takes one 8-bit equalized sample of
each of two adjacent tracks and decides one bit per track, 152 Mb/s in all. It
subtracts the known interference of the already-detected outer neighbor
track, runs a 16-state radix-4 trellis over a two-dimensional target that
sign-LMS adapts, and traces back through four survivor SRAMs. The block is
built flat as `gimlet_vd` on sky130 (sky130_fd_sc_hd, eight sky130 SRAM
macros), and the same RTL is synthesized for IHP SG13G2 as a reference.

![Routed layout](doc/layout.png)

The picture shows the signed-off routed layout (`signoff_5`; `signoff_6` routed the same DEF), drawn by
`flow/picture.tcl`; `runs/placed.png` shows the same design after placement.

**Release 1.0.1: signed off, SIGNOFF PASS.** Release 1.0.1 is commit
bc2fbea. It changes the specification, the interface, the reference model
and the bench, not the design: the specification now names the step from
which a segment runs without its neighbor after a clk_sys reset (the step in
the cycle in which clk_det sees the link drop, or the first step after it, so
the first flagged pair is that of the first sample taken at the second
clk_det edge after `rst_sys_n` falls or later), the model follows it, and the
bench run `reset_sys` keeps samples flowing through every such reset (design
review R2.10, `runs/no_neighbor.rst`). On a fresh clone of bc2fbea beside the
locked specification, with an empty build folder, `make signoff` ended in
SIGNOFF PASS (30 checks passed) with every own check passing (run
`signoff_6`, `runs/signoff_6.rst`), and `signoff run signoff/gimlet_vd.toml
--release` on that build ended in SIGNOFF PASS (run `release_1.0.1`,
`runs/release_1.0.1.rst`). Every figure of the sign-off report equals that of
release 1.0 (commit 36520b2, runs `signoff_5` and `release_1.0`) except the
bench's simulation time. The figures below come from `signoff_6` unless a
row names another run. The RTL was frozen at commit 735f4cd and changed once
after that, at commit 7471a35, for a failing bench run (design review R2.7).
The hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC
and pin order) come from `make handoff`, and `doc/integration.rst` tells an
integrator how to use them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 152 Mb/s | 152.01 Mb/s over the workload window | `signoff_6`, bench `workload` |
| clk_det setup, ss 1.60 V 100 C | 13.157 ns, 0.4 ns uncertainty, 5 % OCV | +0.757 ns worst slack | `signoff_6` |
| ACS recursion, ss (first known risk) | closes in one clk_det cycle | +0.851 ns worst slack | `signoff_6`, `runs/limiting_paths.rst` |
| clk_sys setup, ss | 16.0 ns, 0.5 ns uncertainty | +0.693 ns (a scan input port path), +6.251 ns register to register | `signoff_6` |
| Hold, all corners | 50 ps uncertainty | +0.124 ns clk_det, +0.159 ns clk_sys (ff) | `signoff_6` |
| Scan shift, ss to ff | 25 MHz, both clock ports on one test clock | +16.939 ns setup, +0.124 ns hold | `signoff_6` |
| Port budgets | samples 5.3 ns in, decisions 6.6 ns out, stream 7.2 ns, bus 8.8 ns | functional ports +1.496 ns setup (samples, ss) and +0.166 ns hold (samples, ff); scan ports +0.693 ns and +0.152 ns | `signoff_6`, `runs/limiting_paths.rst` |
| Pass-through bus | exactly two clk_sys stages | 2 clk_sys edges in every bench run | `signoff_6` |
| Outline | 1.2 : 1, 46 % utilization at the start; die 4,640,000 to 4,670,000 um2 | die 2366.24 x 1972.00 um (1.19992 : 1, 4,666,225 um2), core 2339.56 x 1950.24 um, 46.3 % at the floorplan, 47.3 % routed | `signoff_6` |
| Layers | signals met1 to met4, power met4 and met5 | as specified, 0 router violations | `signoff_6` |
| Placed cells | about 36,000 (estimate) | 32,150, with CROSS_TAPS = 3 (the most allowed) | `signoff_6` |
| Static IR drop | 3 % per rail, SRAMs at 5 mW each | 0.37 % worst rail (estimate) | `signoff_6` |
| Power on the workload | not a target | 115.2 mW, 65.2 mW of it in the SRAMs (estimate) | `signoff_6` |
| SRAM read paths | not a target | +4.16 ns worst; typical delays may grow 13.4 times (estimate) | `signoff_6`, `runs/limiting_paths.rst` |
| DRC, LVS | kit deck, no waiver | 0 markers, clean | `signoff_6` |
| Coverage | 90 % lines and branches | 100 %, 99.6 % | `signoff_6` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; second draw 28 of 30, 19 of 20 | `signoff_6` (first draw); second draw at commit 074144c, `runs/mutants.rst` |
| Port requirement 1 | kit mapping only in wrappers | only `rtl/kit/sky130` and `rtl/kit/ihp` differ | |
| Port requirement 2 | IHP and sky130 netlists give the same streams and latency | IHP synthesized and sky130 routed netlists pass every bench run with identical streams and the same latency (1034 clk_det cycles to the first decision without gaps, 2 clk_sys edges on the bus) | `signoff_6`, `runs/ihp_reference.rst` |
| No-neighbor flag after a clk_sys reset | set on exactly the pairs whose step ran without neighbor data, from the step that the specification names (Segments) | every pair of the 12 bench runs equals the neighbor term of its own step; 24 drops of `reset_sys`, on 10 consecutive cycles without and with gaps and at a page boundary, each first flagged at the named pair | `signoff_6` (`make check-no-neighbor`), `runs/no_neighbor.rst` |
| Hand-off constraints | stand alone | no `source`, port slack equal to flat timing within 0.0001 ns, both modes, 3 corners | `signoff_6` |

Figures on SRAM paths, power and IR drop rest on the SRAMs' typical-only
models and are estimates.

## Closed and open

Closed: every sign-off check and every target. `make signoff` rebuilt the
block from a clean build folder at commit bc2fbea, beside the locked
specification, and ended in SIGNOFF PASS (30 checks passed; frozen, rebuilt,
levels and faults do not apply). The project's own checks passed in the same
run: the floorplan check on the placed and routed layout, the four-state
reset simulation, the no-neighbor probe on all bench runs of the RTL, the
scan shift through all eight chains of the routed netlist, the IHP against
sky130 routed netlist comparison, and the hand-off view and constraint
check. `signoff/pending` is not present.

Open: nothing against the targets. The placed cell count (32,150) is below
the plan's estimate of about 36,000, with CROSS_TAPS already at its largest
value, 3 (`runs/trial_synthesis.rst`).

Known weaknesses, found by reasoning or by a probe and left as they are:

- Mutant survivors. Of the first draw, an inverted `~seg_start` in the
  aligner's advance, a page age without reset, bit 5 of the segment count
  once it has saturated at 2^20 steps, and a survivor write enable stuck on
  in gaps survive. Of the second, an inverted bit of the event queue, a
  shadow word written at the falling edge of clk_sys, and a page header
  counted as a packet end in the stream receiver. `runs/mutants.rst` gives
  each argument; none was answered by a change of the design. The page
  header case rests on a property that `make prove-header-ready` proves on
  the stream side of the block.
- The IHP reference netlist is not laid out. OpenSTA finds hold misses at
  its SRAM inputs (-0.734 ns at the slow corner) and reset recovery misses
  (-7.058 ns) that only a layout with reset trees and hold repair would
  close (`runs/ihp_reference.rst`). Both netlists are compared without
  delays.
- The SRAMs have typical views only, so the SRAM paths, power and IR drop are
  estimates, and the kit's density rules were not run since no fill is
  drawn.
- The worst clk_sys path in mode `func` is a scan input port path with its
  6.6 ns budget, although scan is off in that mode.
- The probe behind `make check-no-neighbor` reads nets inside the block, so
  it runs on the RTL only. A `rst_sys_n` that falls within the synchronizer's
  setup time of a clk_det edge may be seen one edge later, which moves the
  first flagged pair by one; the bench drives resets 1 ns after an edge, so
  no run shows that case (`runs/no_neighbor.rst`).
- Resets shorter than the specified 128 ns can corrupt the bank and
  configuration handshakes between the domains (seen in the failing variant
  of `make prove-header-ready`); the block relies on the specified minimum.

## Building and testing

You need the installed tools listed in `tools/README.rst` (synthesis, the
router, the simulator and the equivalence checker), OpenROAD, KLayout,
Verilator, SymbiYosys with Yosys's slang frontend, Python 3 and the
`signoff` command, which is the project's sign-off. The kits are read from
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: function sign-off (lock, design, bench, mutants, coverage), synthesis, floorplan and placement with their checks, early sign-off of the placed layout, equivalence of the placed netlist |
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
| `make prove-header-ready`, `make test-header-ready-proof` | the proof that a free bank is open and no configuration transfer is in flight at every packet header (SymbiYosys), and the same property failing with resets shorter than the specification allows |
| `make signoff` | rebuilds everything from a clean build folder and runs the whole sign-off and the own checks |
| `python3 model/generate_cases.py` | regenerates the bench cases from the reference model |

The test command is `make ci`, which `.ci/run` calls. Each stage is redone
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
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
