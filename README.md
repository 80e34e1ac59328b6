# Gimlet-VD

Gimlet-VD is a two-track joint Viterbi detector for an optical archival drive.
Each cycle of the detector clock it takes one 8-bit equalized sample of each
of two adjacent tracks and decides one bit per track. It subtracts the known
interference of the already-detected outer neighbor track, runs a 16-state
radix-4 trellis over a two-dimensional target that sign-LMS adapts, and
traces back through four survivor banks. The same RTL is built flat on
sky130 (sky130_fd_sc_hd, eight sky130 SRAM macros) as three base levels, each
with spare cell groups, and each base has an ECO 1 level, made from its
routed layout by a metal-only change of the training rule. A fourth base,
the memory derivative `gimlet_vd_m`, keeps the four survivor banks in two
32 x 512 SRAMs (six macros, two masters) and has ECO 1's rule in its RTL:

| Level | Detector clock | Die | Pins | Training without the neighbor | Sign-off (release 1.6) |
|---|---|---|---|---|---|
| `gimlet_vd` | 76 MHz, 152 Mb/s | 2366.24 x 1972.00 um, 4,666,225 um2 | release 1.0.1's | hA, hB and c train | SIGNOFF PASS (`signoff_16`) |
| `gimlet_vd_84` | 84 MHz, 168 Mb/s | the same | release 1.0.1's | hA, hB and c train | SIGNOFF PASS (`signoff_84_12`) |
| `gimlet_vd_c`, compact derivative | 76 MHz, 152 Mb/s | 2030.44 x 1691.84 um, 3,435,180 um2 | its own, `flow/pins_c.csv` | hA, hB and c train | SIGNOFF PASS (`signoff_c_9`, d21a93f, after the release run) |
| `gimlet_vd_eco1` | as `gimlet_vd` | as `gimlet_vd` | as `gimlet_vd` | hA holds, hB and c train | SIGNOFF PASS (`signoff_eco1_4`) |
| `gimlet_vd_84_eco1` | as `gimlet_vd_84` | as `gimlet_vd_84` | as `gimlet_vd_84` | hA holds, hB and c train | SIGNOFF PASS (`signoff_84_eco1_5`, 520be38, after the release run) |
| `gimlet_vd_c_eco1` | as `gimlet_vd_c` | as `gimlet_vd_c` | as `gimlet_vd_c` | hA holds, hB and c train | SIGNOFF PASS (`signoff_c_eco1_5`, d21a93f, after the release run) |
| `gimlet_vd_m`, memory derivative | 76 MHz, 152 Mb/s | 2248.94 x 1874.08 um, 4,214,693 um2 | its own, `flow/pins_m.csv` | hA holds, hB and c train | SIGNOFF PASS (`signoff_m_5`) |

All levels have the same ports, clocks, port budgets, supply and test, and
the same latency in cycles. The same RTL is synthesized for IHP SG13G2 as a
reference. The tools that the project needs are listed in `tools/README.rst`
and under "Building and testing".

![Routed layout of gimlet_vd_m](doc/layout_m.png)

The picture shows the routed layout of `gimlet_vd_m` (`signoff_m_5`, the
layout of `signoff_m_4` too), drawn by `flow/picture.tcl`: the neighbor RAMs
north-west, the delay lines on the west edge, the survivor column in the
south-east with its channel and the decision pins on the east edge, the
bus corridor along the east edge and the fence in the middle.
`doc/layout_eco1.png` shows `gimlet_vd_eco1` (`signoff_eco1_4`) with its
free spare groups and ECO 1's spares and nets, drawn by
`scripts/eco_picture.py`, and `doc/layout.png`, `doc/layout_84.png` and
`doc/layout_c.png` the layouts of the other bases (`signoff_16` and
`signoff_84_12` of release 1.6, `signoff_c_9` of d21a93f).

## Release 1.6: manufacturing test, and the stream and reset repairs

Release 1.6 is commit e52a8be. It adds manufacturing test to all seven
levels (specification section "Manufacturing test"): a timed `capture` mode
in every sign-off configuration (`constraints/capture.sdc`), stuck-at
patterns from the project's own test generator (`atpg/`), their replay on
each routed netlist in the simulator, and the test hand-off (`LEVEL.stil`
and `LEVEL_scan_chains.csv` from `make handoff`). It also mends three
defects of the stream and reset logic in the RTL of every level (design
review RS1 to RS3, `runs/stream_reset_0.rst`), so every level was laid out
again:

- After a reset of clk_det alone, the configuration sent again no longer
  restores a segment number that the segment count has passed. A
  configuration keeps its `set_segment` only when the link stays up from
  its header to its send, so the number stays unknown, and every pair is
  flagged, until the host numbers a segment again (bench run
  `reset_renumber`).
- `stream_ready` is cleared asynchronously by the clk_sys reset alone. A
  reset of clk_det reaches it through the link handshake at a clk_sys edge,
  so a word can still be taken at the first three clk_sys edges after
  `rst_det_n` falls (the interface allows four). Every register's
  asynchronous clear comes from its own domain's reset port (`make
  check-reset-domains`).
- The RTL's assertions judge their rules only in functional mode, from the
  first reset after test mode (`make check-scan-assertions`). This is
  simulation code, and the netlists did not change with it.

The release run found faults that only layouts of the mended RTL show.
Three were mended before their levels were built again:

- The ECO stage stopped on `gimlet_vd_eco1` and `gimlet_vd_c_eco1`, because
  synthesis had merged `rev_valid` into the `o2111a` that forms the pair's
  no-neighbor bit, so no net carries the bit. The stage now finds such a
  gate and rebuilds it without that input from spares (8a6159d).
- `gimlet_vd_c` failed sign-off's slew limit on a constant net: ties merged
  by repair and buffered to `u_reset_det.stage1/D` read 0.848 ns at ss, which
  the flow's timer takes as constant and never saw. Every tie load of
  `gimlet_vd_c` now gets its own tie cell (637f776). Its next layout put an
  SRAM address net at 0.772 ns, which the flow's own extraction had under
  its 5 % margin, so the routed repair of `gimlet_vd_c` keeps 15 % in hand,
  as `gimlet_vd_m`'s does (e52a8be). That layout passes the slew limits but
  misses setup by 0.062 ns (below).
- `gimlet_vd_m` now meets the 98.0 % coverage target (98.12 %), so its row
  left `own_pending.tsv` (5af3a13).

The release run (`runs/release_1.6.rst`) built every level from a fresh
clone beside the locked specification, with an empty build folder, by `make
signoff SIGNOFF_FLAGS=--record` at 47852f9 and by the level's own rule at
the later commit that mended it, and ran `signoff run --release` on each
build. `gimlet_vd` (`signoff_16`), `gimlet_vd_84` (`signoff_84_12`),
`gimlet_vd_m` (`signoff_m_5`) and `gimlet_vd_eco1` (`signoff_eco1_4`) end in
SIGNOFF PASS in both runs, and their own checks pass but for the coverage
target, which stays open on all but `gimlet_vd_m`. `gimlet_vd_c`
(`signoff_c_8`) and `gimlet_vd_c_eco1` (`signoff_c_eco1_4`) miss setup at ss
by 0.062 ns on one path of their shared base, and `gimlet_vd_84_eco1`
(`signoff_84_eco1_4`) failed on its ECO's wiring, as "Closed and open"
explains. Those three levels are not signed off in release 1.6. After the
release run, 520be38 mended the ECO stage, and `gimlet_vd_84_eco1` built by
its rule on a fresh clone of that commit ends in SIGNOFF PASS with
`--record` and SIGNOFF PASS with `--release` (`signoff_84_eco1_5`).
d21a93f then mended `gimlet_vd_c`: its clock trees are built under a skew
limit of 0.25 ns in place of 0.20 ns (`runs/cts_c_0.rst`). Built by their
rules on a fresh clone of d21a93f, `gimlet_vd_c` (`signoff_c_9`) and
`gimlet_vd_c_eco1` (`signoff_c_eco1_5`) end in SIGNOFF PASS with `--record`
and with `--release`, so all seven levels are now signed off.

- Manufacturing test: every sign-off configuration times the `capture`
  mode, and every level's patterns replay on its routed netlist without a
  mismatch (`make check-patterns`); 10 drawn RE faults of each level prove
  redundant (`make prove-redundant`). Test coverage is 97.28 to 97.37 % on
  six levels and 98.12 % on `gimlet_vd_m` (runs `atpg_*_2`,
  `runs/atpg_*_2.rst`), against the 98.0 % target, and 97.34 % on
  `gimlet_vd_c` and `gimlet_vd_c_eco1` as signed off after the release run
  (`atpg_c_3`, `atpg_c_eco1_3`).
- The own checks of every level now include `make check-reset-domains` and
  `make check-scan-assertions`, and `make ci` runs both with their failing
  tests. `.ci/run` passed on fresh clones of e1d5134 (2,545 s) and
  e52a8be (2,353 s).

## Release 1.5

Release 1.5 is commit 488a9e6. It adds the memory derivative `gimlet_vd_m`
(specification section "Memory derivative gimlet_vd_m"). Its survivor memory sits on two
`sky130_sram_2kbyte_1rw1r_32x512_8`, the master of the neighbor banks, in
place of four `sky130_sram_1kbyte_1rw1r_32x256_8`: logical bank L lives in
`u_survivor_ram{L[1]}` at address {L[0], index}, so each macro is read once a
step on port 1 and written on port 0 in the half it does not read. The map
is selected by the define `SURVIVOR_TWO_MACROS`, which only
`designs/gimlet_vd_m.json` sets, and the level is built from the ECO 1 copy
of the RTL, so it decides as `gimlet_vd_eco1` does. Without the define the
RTL gives the released map: the twelve synthesized netlists (sky130 and IHP)
of the six released levels are byte for byte release 1.4's, and their
layouts rebuilt on this commit are byte for byte release 1.4's too.

- Function: the derivative's streams equal `gimlet_vd_eco1`'s cycle for
  cycle on all twelve bench runs, with 1034 clk_det cycles to the first
  decision, on its RTL and its routed netlist (`make GRADE=m check-m-streams`
  and `check-m-streams-netlist`), and its IHP netlist equals its sky130
  netlists on every run.
- Proof (design review MD1): `make prove-survivor-map` proves, unbounded,
  that every merge and decode word of the derivative is the released map's
  and that no row of a macro is read and written in one cycle.
  `make test-survivor-map-proof` shows it failing on a copy that inverts the
  half bit of one macro's read address. A third task proves the derivative's
  one new surviving mutant (104, writes in gaps) equivalent
  (`runs/mutants.rst`).
- Outline: C = 310,213 um2 after scan gives a core of 2224.10 x 1852.32 um
  at 46 % and a die of 4,214,693 um2 (limits 4,180,000 to 4,260,000), 9.7 %
  under `gimlet_vd`.
- Floorplan: the plan's, with three changes from runs (`runs/place_m_0.rst`):
  stage regions 52 rows deep so the stage registers stay within 150 um of
  their pins, a 15 % slew margin in the repair after detailed routing
  (a corridor net read 0.701 ns in the flow and 0.761 ns in sign-off), and
  the bus pins centered over the corridor (`place_m_1` had them over the
  survivor column). Pins are frozen from `place_m_2` in `flow/pins_m.csv`.
- Sign-off: `make GRADE=m signoff-level SIGNOFF_FLAGS=--record` on the
  working tree gave SIGNOFF PASS with every own check passing
  (`signoff_m_2`, `runs/signoff_m_2.rst`): 83.94 mW on the workload, setup
  +0.775 ns at ss, hold +0.123 ns at ff, clk_sys port skew 0.307 ns, static
  drop 0.26 %, 33,393 placed cells with 95 spare groups (12,718 um2), the
  farthest logic cell 218.5 um from a complete group. The before-and-after
  tables against `signoff_eco1_2` and `signoff_14` are in that record.
- Release run: on a fresh clone of 488a9e6 beside the locked specification,
  with an empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt
  all seven levels, the four grades side by side with at most three
  sign-off commands at once, and ended in SIGNOFF PASS on each with every
  own check passing (`signoff_15`, `signoff_84_11`, `signoff_c_6`,
  `signoff_m_3`, `signoff_eco1_3`, `signoff_84_eco1_3`, `signoff_c_eco1_3`).
  The six released levels' final DEFs are byte for byte release 1.4's, and
  `gimlet_vd_m`'s that of `signoff_m_2`. `signoff run --release` passed on
  all seven configurations of that build, and `.ci/run` passed on a fresh
  clone (`runs/release_1.5.rst`).

## Release 1.4

Release 1.4 is commit deceb1d. It adds spare groups to the three bases and
makes ECO 1 on each of them.

**Spare groups.** Each group holds 17 kit cells of 133.9 um2 with every input
tied low by its own `conb_1` (`flow/spares.tcl`, specification section
"Spare cells and metal-only ECOs"). They are placed after global placement
on a 200 um grid outside the macros, their halos and the bus corridor, with
at least four in the fence, and then wherever a logic cell or open row is
still more than 220 um from a group: 105 groups (14,057 um2) in `gimlet_vd`,
106 (14,191 um2) in `gimlet_vd_84` and 72 (9,639 um2) in `gimlet_vd_c`. The
farthest logic cell is 219.7, 222.1 and 213.6 um from a complete group on the
routed bases (at most 250). The bases were signed off again with them; the
before-and-after tables against `signoff_11`, `signoff_84_7` and
`signoff_c_2` are in `runs/spares_0.rst`. The derivative's clk_sys port
skew went from 0.436 to 0.425 ns (0.5 allowed).

**ECO 1.** From ECO 1 on, a pair with `decision_no_neighbor` set trains no
hA tap (specification section "Pairs without the neighbor"). The change is a
patch in `eco/eco1/` that make applies to a copy of the RTL, with two new
cases, `extremes_eco1` and `no_neighbor_training_eco1`, which fail on the
base RTL and the bases' routed netlists and pass on the patched RTL
(`runs/eco1_cases.rst`). On each base's routed database `flow/eco1.tcl`
finds `sign_zero_a`'s input and the pair's no-neighbor bit by query,
rebuilds the bit in a spare mux, since synthesis had merged it with
`rev_valid`, and wires it through a spare `buf_4` into a spare OR, routed
incrementally on met1 to met3 (`runs/eco1_0.rst`). The mux takes the cut
from a copy of the cut's driver built beside it in the same spare group from
the driver's own inputs, since a stub on the weak driver itself broke the
slew limit on the derivative (`runs/eco1_1.rst`). Five spares are used on
`gimlet_vd_eco1` and `gimlet_vd_c_eco1` and four on `gimlet_vd_84_eco1`,
no cell is added, removed or moved, and the GDS differs from the base's only
on mcon, met1 to met4 and via to via3.

On a fresh clone of deceb1d beside the locked specification, with an
empty build folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt all six
levels, the three grades side by side, and ended in SIGNOFF PASS on each,
with every own check passing (`signoff_14`, `signoff_84_10`, `signoff_c_5`,
`signoff_eco1_2`, `signoff_84_eco1_2`, `signoff_c_eco1_2`,
`runs/release_1.4.rst`). The bases' DEFs are byte for byte those of the
first release run of 63e92a8. `signoff run --release` then passed on all
six configurations of that build. `.ci/run` passed on a fresh clone in
467 s. The figures below name their runs; `runs/signoff.csv` holds those of
all six levels from that clone.

The first release run, of 63e92a8, left `gimlet_vd_c_eco1` in SIGNOFF OPEN
on the slew of the no-neighbor bit's driver (0.860 ns at ss, 0.75 allowed,
`signoff_c_eco1_1`) after two attempts; the third, the copy of the driver in
the spare group, closed it (`runs/eco1_1.rst`).

## Release 1.3

**The compact derivative, signed off with the other two levels.** `gimlet_vd_c` puts release 1.2's RTL on a core of 2005.60 x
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

Every figure below comes from the release 1.6 sign-off runs on fresh
clones: `signoff_16` (`gimlet_vd`) and `signoff_84_12` (`gimlet_vd_84`) of
47852f9, `signoff_m_5` (`gimlet_vd_m`) of 5af3a13, and `signoff_c_9`
(`gimlet_vd_c`) of d21a93f, after the release run, whose layouts were
rebuilt from release 1.6's RTL. Path figures are read from the `make
limiting-paths` tables of these runs (`build/*/flow/limiting_paths/`, timed on the parasitics that sign-off
extracted): setup at ss, hold and SRAM input hold at ff. The derivatives'
targets are those of `gimlet_vd` but for their outlines and pins. The ECO
levels follow in the next table.

| Target | Specification | `gimlet_vd` | `gimlet_vd_84` | `gimlet_vd_c` | `gimlet_vd_m` |
|---|---|---|---|---|---|
| Throughput | 152 Mb/s; 168 Mb/s for the grade | 152.01 Mb/s | 168.01 Mb/s | 152.01 Mb/s | 152.01 Mb/s |
| Power on the workload, tt | at most 103.6 mW; 114.4 mW for the grade; 103.6 mW for the derivatives | 94.05 mW (estimate) | 104.07 mW (estimate) | 95.17 mW (estimate) | 83.57 mW (estimate), 6.05 mW in the survivor SRAMs |
| Worst setup, ss 1.60 V 100 C | 13.157 ns; 11.904 ns; 0.4 ns uncertainty, 5 % OCV | +1.352 ns (scan input port path into clk_sys) | +0.577 ns (scan input port path into clk_sys) | +1.552 ns (scan input port path into clk_sys) | +0.775 ns (ACS recursion) |
| ACS recursion, ss | one clk_det cycle | +1.516 ns | +1.323 ns | +1.743 ns | +0.775 ns |
| Adaptation sum into the table, ss | one clk_det cycle | +1.430 ns | +0.816 ns | +1.586 ns | +0.923 ns |
| clk_sys setup, ss | 16.0 ns, 0.5 ns uncertainty | +1.352 ns (scan input port path) | +0.577 ns (scan input port path) | +1.552 ns (scan input port path) | +1.453 ns (scan input port path) |
| Crossing bound | one clk_det period | 13.157 ns | 11.904 ns | 13.157 ns | 13.157 ns |
| Hold, all corners | 50 ps uncertainty | +0.122 ns (ff, `stream_data[26]` input) | +0.077 ns (ff) | +0.120 ns (ff, shift, `scan_in[0]` input) | +0.064 ns (ff, `stream_data[27]` input) |
| Scan shift, ss to ff | 25 MHz, both clock ports on one test clock | +17.275 ns setup, +0.122 ns hold | +17.200 ns setup, +0.077 ns hold | +16.618 ns setup, +0.120 ns hold | +17.015 ns setup, +0.064 ns hold |
| Port budgets, setup at ss / hold at ff | samples 5.3 ns in, decisions 6.6 ns out, stream 7.2 ns, bus 8.8 ns | samples +1.909 / +0.184, decisions +3.761 / +0.326, stream in +3.409 / +0.122, bus in +4.645 / +0.146, bus out +5.338 / +0.257 ns | samples +1.746 / +0.181, decisions +2.863 / +0.437, stream in +3.276 / +0.077, bus in +4.798 / +0.112, bus out +5.180 / +0.314 ns | samples +1.738 / +0.262, decisions +3.959 / +0.443, stream in +3.125 / +0.238, bus in +4.085 / +0.211, bus out +5.149 / +0.298 ns | samples +1.215 / +0.197, decisions +4.151 / +0.409, stream in +3.201 / +0.064, bus in +4.308 / +0.142, bus out +4.348 / +0.425 ns |
| Pass-through bus | exactly two clk_sys stages | 2 clk_sys edges in every bench run | 2 clk_sys edges in every bench run | 2 clk_sys edges in every bench run | 2 clk_sys edges in every bench run |
| Outline | 1.2 : 1, 46 % at the start, die 4,640,000 to 4,670,000 um2; compact derivative 62 %, die 3,420,000 to 3,470,000 um2; memory derivative 46 %, die 4,180,000 to 4,260,000 um2 | die 2366.24 x 1972.00 um (4,666,225 um2), 48.10 % routed | the same die, 48.00 % routed | die 2030.44 x 1691.84 um (3,435,180 um2), 62.46 % at the floorplan, 64.78 % routed | die 2248.94 x 1874.08 um (4,214,693 um2), 46.33 % at the floorplan, 47.84 % routed |
| Pins | release 1.0.1's positions and layers; derivatives their own positions, release 1.0.1's edges, order and layers | 353 of 353 | 353 of 353 | 353 of 353 at `flow/pins_c.csv` | 353 of 353 at `flow/pins_m.csv`, bus pins over their stage regions |
| Layers | signals met1 to met4, power met4 and met5 | 0 router violations | 0 router violations | 0 router violations | 0 router violations |
| Placed cells | about 36,000 (estimate), at most 72,000 | 35,415 (1,785 spares) | 35,727 (1,853 spares) | 34,888 (1,292 spares) | 33,458 (1,649 spares) |
| Spare groups | within 250 um (x plus y) of every logic cell | 105, farthest cell 206.0 um | 109, 215.0 um | 76, 205.0 um | 97, 207.8 um |
| Static IR drop | 3 % per rail; SRAMs at 5 mW, 5.6 mW in the grade | 0.31 % (estimate) | 0.35 % (estimate) | 0.27 % (estimate) | 0.26 % (estimate) |
| clk_det insertion delay, ss / tt / ff | not a target | 4.00 / 2.20 / 1.46 ns | 4.00 / 2.20 / 1.46 ns | 3.93 / 2.17 / 1.44 ns | 3.52 / 1.95 / 1.30 ns |
| Port register skew, clk_sys / clk_det, ss | at most 0.5 ns from the mean arrival | 0.166 / 0.238 ns | 0.251 / 0.144 ns | 0.229 / 0.172 ns | 0.285 / 0.267 ns |
| SRAM read paths, half cycle | not a target | +4.589 ns, growth factor 19.6 or more (estimate) | +3.790 ns, growth factor 15.5 or more (estimate) | +4.803 ns, growth factor 31.3 or more (estimate) | +4.813 ns, growth factor 21.4 or more (estimate); survivors +5.037 and +5.169 ns |
| SRAM input hold, ff | not a target | +0.177 ns | +0.210 ns | +0.193 ns | +0.194 ns |
| DRC, LVS | kit deck, no waiver | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| Coverage | 90 % lines and branches | 100 %, 98.9 % | 100 %, 98.9 % | 100 %, 98.9 % | 100 %, 98.9 % |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 17 of 20; the new survivor, 104, proved equivalent by `make prove-survivor-map` |
| Port requirement 1 | kit mapping only in wrappers | only `rtl/kit/sky130` and `rtl/kit/ihp` differ, both with the SRAM port gates | the same RTL | the same RTL | the ECO 1 copy of the same RTL with `SURVIVOR_TWO_MACROS` |
| Port requirement 2 | IHP and sky130 netlists give the same streams and latency | IHP synthesized and sky130 routed netlists identical on all 12 runs, 1034 clk_det cycles to the first decision | the same at 11.904 ns | the same | the same, and equal to `gimlet_vd_eco1`'s streams on its RTL and routed netlist |
| Hand-off constraints | stand alone | checked against flat timing by `make check-handoff` | the same | checked by `make GRADE=c check-handoff` | checked by `make GRADE=m check-handoff` |

The ECO levels keep their bases' outline, pins, clocks and every cell in
place. Figures come from `signoff_eco1_4`, `signoff_84_eco1_4` and
`signoff_c_eco1_5`, and the changed paths from the ECO stage's own timing
(`reports/eco1.txt` in the level's flow folder). In the release 1.6 run the
ECO stage stopped on `gimlet_vd_eco1` and `gimlet_vd_c_eco1`, since no net
of the `decision_no_neighbor` register's cone was the pair's no-neighbor
bit, so these two levels were built again on fresh clones of 8a6159d and
e52a8be, whose ECO stage rebuilds the gate that forms the bit without
`rev_valid`. `gimlet_vd_c_eco1` was built again on a fresh clone of d21a93f
on its new base, with the ECO stage of 520be38.

| Figure | `gimlet_vd_eco1` | `gimlet_vd_84_eco1` | `gimlet_vd_c_eco1` |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff_84_eco1_5`, 520be38); `signoff_84_eco1_4` failed on frozen (three antenna diodes in place of fillers) and slew (0.904 ns at `spare_025_mux/S`, ss) | SIGNOFF PASS (`signoff_c_eco1_5`, d21a93f); `signoff_c_eco1_4` failed on slack (setup -0.062 ns at ss, as its base) |
| Power on the workload, tt | 94.05 mW (estimate) | 104.07 mW (estimate) | 95.17 mW (estimate) |
| Worst setup, ss | +1.350 ns (scan input port path, as the base) | +0.575 ns (scan input port path, as the base) | +1.551 ns (scan input port path, as the base) |
| Worst hold, ff | +0.122 ns | +0.077 ns | +0.120 ns |
| No-neighbor path into `sign_zero_a`, ss, stage timing | +1.739 ns | +1.033 ns | +1.575 ns |
| Error path into `sign_zero_a`, ss, before / after | +4.762 / +4.089 ns | +3.452 / +3.030 ns | +6.076 / +5.688 ns |
| Spares used | `and2_2` and `o21ai_2` (the driver's copy), `mux2_2`, two `buf_4`, `or2_2` | `and2_2` and `o21ai_2` (the driver's copy), `mux2_2`, `buf_4`, `or2_2`, and a `buf_4` relay for `rev_valid` 91.4 um from its register | as `gimlet_vd_eco1`, and a `buf_4` relay for `rev_valid` 124.7 um from its register |
| Worst slew on a touched net, ss, stage timing | 0.510 ns (the first `buf_4`) | 0.614 ns (`rev_valid`, 0.907 ns in `signoff_84_eco1_4`) | 0.640 ns (`rev_valid`, ahead of the relay) |
| Cells added, removed, moved, resized | 0, 0, 0, 0 | 0, 0, 0, 0 (3 antenna diodes in `signoff_84_eco1_4`) | 0, 0, 0, 0 |
| Layers changed | mcon, met1 to met4, via to via3 | the same | as `gimlet_vd_eco1` |
| Abstract | equal to the base's | equal | equal |
| ECO 1 cases | pass on the routed netlist (gate simulation, IHP comparison) | pass | pass |

Figures on SRAM paths, power and IR drop rest on the SRAMs' typical-only
models and are estimates. The insertion delays are sign-off's clock
arrival figures.

Manufacturing test. Each level's patterns come
from `make atpg` (seed 1, 4 threads) on its final netlist in the level's
sign-off run of release 1.6 (after it for `gimlet_vd_84_eco1`, `gimlet_vd_c`
and `gimlet_vd_c_eco1`), the capture timing from that run's sign-off
report, and the `scan_en` tree from `make check-scan-enable` on that run's
parasitics. Coverage is on the uncollapsed faults. The target is a test
coverage of at least 98.0 %.

| Level | Run | Test coverage | Fault coverage | Faults (collapsed) | AU, RE, AB | Patterns | Test time | Capture setup, ss / hold | `scan_en` tree, ss |
|---|---|---|---|---|---|---|---|---|---|
| `gimlet_vd` | `signoff_16` | 97.34 % (97.72 % collapsed) | 93.41 % | 253,294 (212,639) | 6,448, 126, 10 | 2,213 | 56.0 ms (1,399,895 vectors) | +2.201 / +0.133 ns | 5.470 ns of 55 |
| `gimlet_vd_84` | `signoff_84_12` | 97.37 % (97.75 % collapsed) | 93.34 % | 255,784 (214,930) | 6,441, 126, 8 | 2,276 | 57.6 ms (1,439,709 vectors) | +1.667 / +0.124 ns | 6.817 ns of 55 |
| `gimlet_vd_c` | `signoff_c_9` | 97.34 % (97.72 % collapsed) | 94.38 % | 250,260 (210,410) | 6,437, 93, 13 | 2,213 | 56.0 ms (1,399,893 vectors) | +2.631 / +0.120 ns | 7.002 ns of 55 |
| `gimlet_vd_m` | `signoff_m_5` | 98.12 % (98.40 % collapsed) | 94.38 % | 243,576 (206,656) | 4,403, 108, 11 | 2,335 | 57.5 ms (1,437,267 vectors) | +2.085 / +0.143 ns | 7.557 ns of 55 |
| `gimlet_vd_eco1` | `signoff_eco1_4` | 97.34 % (97.72 % collapsed) | 93.42 % | 253,294 (212,639) | 6,448, 127, 12 | 2,243 | 56.8 ms (1,418,855 vectors) | +2.201 / +0.133 ns | 5.471 ns of 55 |
| `gimlet_vd_84_eco1` | `signoff_84_eco1_5` | 97.37 % (97.75 % collapsed) | 93.35 % | 255,784 (214,930) | 6,441, 130, 11 | 2,252 | 57.0 ms (1,424,541 vectors) | +1.667 / +0.123 ns | 6.817 ns of 55 |
| `gimlet_vd_c_eco1` | `signoff_c_eco1_5` | 97.34 % (97.71 % collapsed) | 94.40 % | 250,260 (210,410) | 6,437, 96, 16 | 2,325 | 58.8 ms (1,470,677 vectors) | +2.631 / +0.120 ns | 7.002 ns of 55 |

Test time is the vector count times 40 ns, with the chain test. Every
pattern of every level replays without a mismatch on its routed netlist
(`make check-patterns`), and 10 drawn RE faults of each level prove
equivalent (`make prove-redundant`).

## Closed and open

Closed: every sign-off check and every target of `gimlet_vd`, `gimlet_vd_84`
and `gimlet_vd_m` with their spare groups, the power goals and the memory
derivative's die-area goal included, and of `gimlet_vd_eco1`, in the release
1.6 run (`signoff_16`, `signoff_84_12`, `signoff_m_5`, `signoff_eco1_4`,
`runs/release_1.6.rst`), and of `gimlet_vd_84_eco1` with the ECO stage
mended after it (`signoff_84_eco1_5`, 520be38), and of `gimlet_vd_c` and
`gimlet_vd_c_eco1` with the derivative's clock tree mended after it
(`signoff_c_9`, `signoff_c_eco1_5`, d21a93f), and `signoff run --release` on
those seven configurations of the same builds. `signoff/pending` does not
exist. The project's own checks passed on these seven levels in those runs,
but for the coverage target: the floorplan check with every pin against the level's pin
list, the spare check, for the ECO levels the layer-by-layer GDS comparison
with the base and the abstract equal to the base's, the four-state reset
simulation, the reset domain check, the no-neighbor probe, the scan shift
through all eight chains of the routed netlist, the scan assertion
simulation, the IHP against sky130 routed netlist comparison on every bench
run, the hand-off view and constraint check, the limiting paths and the IHP
timing, the `scan_en` tree, the pattern replay, the RE proofs, and for
`gimlet_vd_m` its coverage target and its streams against `gimlet_vd_eco1`'s
on its RTL and routed netlist. The survivor map proof and its failing test
run in `make ci`.

`gimlet_vd_84_eco1` failed sign-off in release 1.6 (`signoff_84_eco1_4`), on
`frozen` and `electrical`, and its `check-eco-layers` failed. On the relaid
grade the ECO stage wired `rev_valid` from its register straight to the spare
mux, 0.907 ns of slew at ss in the stage's own report (0.904 ns at
`spare_025_mux/S` in sign-off, 0.75 allowed), and its detailed route cured
three antenna violations on a rerouted input net of the bit's driver with
diodes in place of fillers, which a metal-only ECO may not add. 520be38, after
the release run, mends the stage: its detailed route runs with
`-bridge_antennas`, and a mux more than 50 um from the `rev_valid` register
takes `rev_valid` through the spare `buf_4` nearest that register. Built by
its rule on a fresh clone of 520be38 (`signoff_84_eco1_5`), the level ends in
SIGNOFF PASS with `--record` and SIGNOFF PASS with `--release`; its own
checks: all pass but the coverage target, which is listed. The base's final
DEF there is byte for byte that of `signoff_84_12`, and `gimlet_vd_eco1`'s
routed DEF under the mended stage is byte for byte that of `signoff_eco1_4`
(scratch build).

`gimlet_vd_c` and `gimlet_vd_c_eco1` failed sign-off in release 1.6
(`signoff_c_8`, `signoff_c_eco1_4`) on setup at ss, -0.062 ns on one
endpoint, `u_neighbor_aligner.need_segment[0]` to
`u_neighbor_aligner.g_bank[1].rd_addr_reg[3]`. Seven hold cells, 4.70 ns of
that path, held a shift-mode path into the same pin from a clk_sys register:
under the 0.20 ns skew limit the tree builder had padded the relaid
derivative's clk_det tree to 13 to 16 levels, 5.29 ns at ss and about 2.6 ns
behind clk_sys, and in shift mode one tester clock drives both ports.
d21a93f builds the derivative's trees under a limit of 0.25 ns: 8 to 10
levels, 3.93 ns at ss, and 683 hold cells in place of 1,477
(`runs/cts_c_0.rst`). Built by their rules on a fresh clone of d21a93f, both
levels end in SIGNOFF PASS with `--record` and with `--release`
(`signoff_c_9`, `signoff_c_eco1_5`), setup +1.551 ns and hold +0.120 ns;
their own checks all pass but the coverage target, which is listed. The
other levels keep the 0.20 ns limit, and `gimlet_vd`'s final DEF under the
changed scripts is byte for byte that of `signoff_16` (scratch build).

Open:

- Test coverage is under the 98.0 % target on six levels, 97.34 to 97.37 %
  (`gimlet_vd`, `gimlet_vd_84`, `gimlet_vd_c` and their ECO levels), listed
  in `own_pending.tsv`; `gimlet_vd_m` meets it at 98.12 %. Three attempts
  were made. Better generation (random patterns to saturation, then the
  solver on every open fault with a larger conflict budget) took the aborted
  faults of `gimlet_vd` from 152 to 6. A look at the undetected groups found
  them all at the SRAMs: about 3,000 AU faults on router buffers and
  inverters whose only path ends at SRAM input pins (`rebuffer*`,
  `load_slew*`), about 1,200 on the SRAM pins and about 1,100 on the
  registers that capture SRAM read data. The protocol observes no SRAM
  input and takes every SRAM output as unknown, so no capture pattern
  reaches them. Checking the classes against the replay and the equivalence
  checker (design review DT1) then moved about 680 faults from RE to AU.
  The plan's half point for the SRAM pins counted the macro pins alone, not
  the buffers in front of them. `gimlet_vd_m`, with two survivor macros in
  place of four, has about 2,000 fewer AU faults. A test point would raise
  the figure, and is proposed for a later release, not made here: in scan
  mode, each SRAM wrapper would route the macro's data and address inputs
  through an XOR tree into a scan register and drive the read data from a
  scan register, which would observe about 4,000 of these faults and
  control the capture registers.
- No limit was found to misstate the requirements.

Known weaknesses, found by reasoning or by a probe and left as they are:

- The stuck-at patterns do not test the SRAMs themselves, since the block
  has no memory BIST, and there are no at-speed (transition) patterns,
  since the tester clock is 25 MHz.
- The AU faults of every level (4,403 to 6,448) are the SRAM groups of
  "Open" and the functional side of the reset bypass, which `scan_mode`
  blocks. A capture detection of a fault that leaves unknown strobes in the
  chain test is booked AB, not DT.
- About 14,000 DI faults a level fail the chain test only through unknown
  strobes: a clock or enable fault leaves a cell that is never loaded. The
  generator counts one as DI when the chain test fails with every state
  element starting at 0 and again at 1, since the strobes then follow the
  dead cell nearest `scan_out`. For several dead cells with mixed constants
  this is argued, not proved; the replay's DI copies fail on all of them.
- The pattern count is 2,213 to 2,335 a level, against the plan's 1,500, so
  a level takes 56 to 59 ms of test time. The solver merges test cubes
  greedily in groups and no pattern is dropped after generation.
- The equivalence proof of the RE sample holds `scan_en` at 0 as designed,
  so it cannot see a fault that acts only during shift. The generator books
  those AU when the chain test leaves unknown strobes, and counts any change
  to an unknown as a difference in its lifted proof.
- The capture constraints start the crossing bounds at each domain's
  register clock pins rather than at the clocks, because the scan ports,
  timed against the tester's edges, reach registers of both domains. The scan data pins are timed in capture,
  since the timer does not turn them off with `scan_en` low.
- The hand-off constraints cover `func` and `shift`. Capture is timed from
  `constraints/capture.sdc`, which uses the sign-off command's
  `at_mean_arrival`.

- `gimlet_vd_m` writes one row and reads another of the same 32 x 512 macro
  in one cycle (design review MD6). The kit's views are typical-only and
  hold no constraint between the two port clocks, so this mode, the
  master's read delay and its port energy rest on the kit's model. The
  delay lines already run the mode on their master, and the wrapper's port
  assertions and the survivor capture assertions hold on every bench run.
- The survivor map proof models the macro at the rising edge and its clock
  gates as enables; the wrapper's edge rule rests on `make
  prove-sram-edges`. It starts both maps from the same memory contents, so
  that a never-written row is never read rests on the bank schedule, and it
  compares words only from a reset with `scan_en` low. Its failing test is
  a bounded search that reaches the merge of block 1; no test shows the
  decode comparison failing, since the decode first uses a word about 770
  cycles after reset. The proof fixes the plan's map and would also fail a
  map that swaps both ports' halves of one macro, which is equally correct.
- The netlist run of `check-m-streams` uses the fixed-ratio clocks of the
  IHP comparison. At the bench's own clocks the synthesized netlist differs
  from the RTL on five runs around resets that fall next to clk_sys edges
  with unit delays, as on the other levels.
- In `gimlet_vd_m` the adaptation sum and the ACS recursion keep about
  0.5 and 0.7 ns less slack at ss than in `gimlet_vd` (+0.923 and +0.775
  against +1.430 and +1.516 ns), with the same units in a wider logic
  column, and the output reversal sits west of the survivor column, level
  with `u_survivor_ram1`, not in the channel (`runs/place_m_0.rst`).
- `designs/gimlet_vd_m.json` still names `sky130_sram_1kbyte_1rw1r_32x256_8`,
  because the shared sky130 wrapper names it in a branch that the
  derivative does not build; sign-off notes that it is not placed.

- The no-neighbor path of the ECO levels has +1.739 ns (`gimlet_vd_eco1`),
  +1.033 ns (`gimlet_vd_84_eco1`) and +1.257 ns (`gimlet_vd_c_eco1`) at ss
  in the ECO stage's own timing, against the plan's estimate of several ns:
  the bit arrives after the queue head's index compare, and the driver's
  copy, the mux, one or two buffers and the OR follow it
  (`runs/eco1_1.rst`).
- The ECO stage rebuilds the bit's driver from a recipe by master, for an
  `o211ai` or an `o21ai`, or for an `o2111a` or `o211a` that takes
  `rev_valid` on one input, without that input and inverted, checked over
  every input code against the driver's Liberty function. A base whose
  synthesis gave the bit another driver would stop the stage with an error
  until a recipe is added, as release 1.6's `gimlet_vd` did before the
  `o2111a` recipes.
- The driver's copy puts a stub of 100 to 140 um on each of the driver's
  input nets. On the derivative a `buf_2` drives one of them at 0.396 ns of
  slew at ss, and on the 84 MHz grade a `buf_1` at 0.491 ns (0.75 allowed).
- The longer of the two buffer segments of `gimlet_vd_eco1` is 604.7 um
  apart (x plus y) and routed in 633.9 um, under the stage's 650 um limit on
  placement and under the plan's 0.7 mm on wire.
- The worst hold of `gimlet_vd` with its spares is +0.122 ns at ff, on the
  input port path `stream_data[26]` into
  `u_stream_receiver.shadow_word1_held[26]` (+0.136 ns in release 1.3 and
  +0.054 ns in release 1.5, after the spares moved the placement and the
  clock tree, `runs/spares_0.rst`).
- The bases hold 105, 109 and 76 spare groups, more than the plan's 75 and
  45, because the stage aims at 220 um and covers the open rows as well as
  the placed logic. An ECO that spends a group can leave cells farther than
  250 um from a complete group: 299.1 um on `gimlet_vd_eco1` (298.2 um on
  `gimlet_vd_c_eco1`), which the spare check prints and does not judge on an
  ECO level.
- Sign-off's frozen check counts the li1 pad of every new mcon via as an
  li1 change, so the ECO configurations hold only via4 and met5 by layer,
  and li1 rests on the `base_layers` keep and the project's GDS comparison.
- The ECO stage finds the no-neighbor bit by evaluating the Liberty
  functions of a cone four gates deep, as a net or as one gate that takes
  `rev_valid`; a synthesis that buried the bit deeper would stop it with an
  error rather than a wrong net. It prints the slew of every touched net
  and does not judge it, so a long wire shows only in sign-off, as on
  `gimlet_vd_84_eco1` in release 1.6.

- The derivative's clk_sys port registers lie 0.229 ns from their mean
  arrival at ss (0.5 ns allowed), a margin of 0.271 ns (`signoff_c_9`). Its
  trees are built under a skew limit of 0.25 ns, where the other levels keep
  0.20 ns, and its clk_det tree spreads 1.07 ns at ss. The tree builder's
  result moves with small changes of the placement: under 0.20 ns, split tie
  cells alone took the clk_det tree from 9 to 12 levels to 13 to 16
  (`runs/cts_c_0.rst`), and `place_c_3`, which differed from `place_c_5`
  only in the order of scan chain 0, spread the port registers 0.881 ns. A
  change of the derivative's placement is judged by these figures first
  (`runs/place_c_0.rst`).
- Stage 1's region of the derivative is 63 x 199 um, the width of the gap
  between `u_neighbor_ram1` and `u_delay_ram_b`, not about 100 x 150 um,
  and the floorplan check allows the stage 200 um of reach from the pins
  (187.2 um in `signoff_c_1`). The foot of that region is the derivative's
  most congested spot at placement (153.8 % on vertical edges), which
  detailed routing cleared.
- In release 1.3 the derivative's placement stage reported -2.874 ns at ss
  on the adaptation sum into `eb[280]` of the expected table, where an
  `o32a_1` and a `nand2_1` drive 0.19 and 0.08 pF of wire that repair had
  not yet sized (`gimlet_vd`: +0.725 ns at the same stage). The repair stage
  after placement closed it, and the routed path had +1.497 ns or more
  (+1.586 ns in `signoff_c_9`); the derivative's slack at ss rests on that
  repair more than `gimlet_vd`'s.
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
- The grade's worst setup at ss is +0.577 ns (`signoff_84_12`'s limiting
  paths; release 1.1 had +0.822 ns). It is the scan input port path into
  clk_sys, whose `func` budget counts from the mean clk_det arrival (4.199
  ns at ss) while the clk_sys registers are clocked at 3.461 ns on the
  mean. The clk_det paths keep more slack (+0.816 ns).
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
| `make ci` | the landing checks: the test generator's tests, function sign-off of `gimlet_vd` (lock, design, bench, mutants, coverage), of `gimlet_vd_84`, of the patched `gimlet_vd_eco1` and of `gimlet_vd_m` (lock, design, bench), the survivor map proof and its failing test, the SRAM edge assertion test on `gimlet_vd` and `gimlet_vd_m`, the derivative's stream comparison with `gimlet_vd_eco1` and its failing test, then for each of the four bases synthesis, floorplan and placement with their checks and the spare check, early sign-off of the placed layout and equivalence of the placed netlist, the floorplan check's failing test for `gimlet_vd`, `gimlet_vd_c` and `gimlet_vd_m`, the spare check's for `gimlet_vd` and `gimlet_vd_m`, the generator on `gimlet_vd`'s placed netlist with a replay of its first 20 patterns and `make test-patterns-check`, the reset domain check and its failing test on `gimlet_vd` and `gimlet_vd_m`, and the scan assertion check and its failing test on `gimlet_vd` |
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
| `make signoff` | rebuilds all seven levels from clean build folders, the four grades side by side and each ECO level after its base, with at most three sign-off commands at once on four cores each, and runs the whole sign-off and the own checks of each, the `scan_en` tree, the generator, the replay and the RE proofs included; an own check listed in `own_pending.tsv` that fails is reported as OPEN; each grade's log is `build/signoff/grade_GRADE.log` |
| `GRADE=84`, `GRADE=c` | on any target above, works on `gimlet_vd_84` in `build/84` or on the compact derivative `gimlet_vd_c` in `build/c` instead of `gimlet_vd` in `build` |
| `ECO=eco1` | on any target from `route` on, works on the grade's ECO 1 level in `build/eco1`, `build/84/eco1` or `build/c/eco1`: `make eco-source ECO=eco1` patches a copy of the RTL and design files with `eco/eco1/*.patch`, and `make ECO=eco1 route` runs `flow/eco1.tcl` on the base's routed database |
| `make check-spares`, `make test-spare-check` | the spare check on the placed and routed layout (group count against the placement's record, every free spare input tied, the farthest logic cell's distance), and the check failing on a copy with one group deleted and on one with a spare input lifted |
| `make ECO=eco1 check-eco-layers`, `make test-gds-compare` | the ECO's GDS against its base's, layer by layer, written as the mask list `gimlet_vd_masks.txt` of the hand-off, with the ECO's abstract against the base's; and the comparison failing on a copy with one cell moved or a via4 cut added |
| `make ECO=eco1 eco-picture` | the routed ECO layout with the free spare groups and the ECO's spares and nets marked (`doc/layout_eco1.png`) |
| `make check-eco1-cases`, `make test-eco1-cases-check` | the ECO 1 cases failing on the base RTL and the base's routed netlist and passing on the patched RTL, and the check failing with the two RTLs swapped |
| `make GRADE=c compact-pins COMPACT_DEF=... COMPACT_RUN=...` | writes `flow/pins_c.csv`, the derivative's pin list, from its first accepted routed layout (`place_c_5`); `make GRADE=c test-floorplan-check` shows the derivative's check failing on a survivor bank in the bus corridor and on one moved pin |
| `make check-no-neighbor-both` | the no-neighbor probe at both periods |
| `GRADE=m` | on any base target above, works on the memory derivative `gimlet_vd_m` in `build/m`, built from the ECO 1 copy of the RTL with the define of `designs/gimlet_vd_m.json` |
| `make GRADE=m check-m-streams`, `check-m-streams-netlist`, `test-m-streams-check` | the derivative's ports against `gimlet_vd_eco1`'s, cycle for cycle on every bench run, on its RTL and on a netlist, and the check failing on broken copies |
| `make prove-survivor-map`, `make test-survivor-map-proof` | the survivor map proof of the memory derivative (SymbiYosys), and its failure on a copy with one macro's read half bit inverted |
| `make GRADE=m memory-pins MEMORY_DEF=... MEMORY_RUN=...` | writes `flow/pins_m.csv`, the derivative's pin list, from its first accepted routed layout (`place_m_2`) |
| `make atpg` | the test generator (`atpg/`) on the level's final netlist: `LEVEL.stil`, `LEVEL_scan_chains.csv`, `faults.tsv` and `report.json` in `build/atpg`, then the test coverage against the 98.0 % target (`scripts/check_coverage.py`; `make test-coverage-check` shows it failing); `make test-atpg` runs the generator's tests on its small netlist |
| `make check-patterns`, `make test-patterns-check` | the replay of every pattern on the level's routed netlist in the simulator, the chain test first, and the replay failing on 20 DT and 5 DI faulty netlist copies, an inverted strobe and a capture that pulses both clocks |
| `make prove-redundant`, `make test-redundant-proof` | 10 drawn RE faults proved equivalent by the equivalence checker with `scan_en` held at 0, and 3 DT faults that it must find different |
| `make check-reset-domains`, `make test-reset-domains-check` | every register's asynchronous clear and set traced on the synthesized netlist to its own clock domain's reset port alone, and the check failing on netlist copies with a crossed reset, an unknown cell and a register without a clock |
| `make check-scan-assertions`, `make test-scan-assertions-check` | the RTL with its assertions through traffic, the scan procedures, a functional reset and traffic again, and the check failing on a copy without the assertions' test-mode terms and on functionally broken copies whose assertions must fire again after test mode |
| `make check-scan-enable` | the `scan_en` tree's delay at ss on the routed layout and the sign-off parasitics, against the 55 ns that the test protocol leaves; `make test-scan-enable-check` shows it failing |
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
| `signoff/` | sign-off configuration of the seven levels, their shared settings and the specification's limits |
| `designs/` | the design files of `gimlet_vd_84`, `gimlet_vd_c` and `gimlet_vd_m` (that of `gimlet_vd` is `design.json`) |
| `runs/` | the table of runs and a record of each run that decided something |
