# Kediri-DOA

Kediri-DOA is the minimum-variance angle engine of an automotive imaging
radar SoC, in IHP SG13G2 at 137.5 MHz. For each range-Doppler cell that the
CFAR block detects, it takes four snapshots of 16 virtual channels, builds
the forward-backward smoothed 8x8 covariance with diagonal loading, factors
it, scans 256 angle bins on three parallel lanes and returns up to four
peaks. The block is flat, with 12 SRAM macros and 43,407 standard cells
after synthesis (53,940 placed with scan, clock tree and repair).
Software sets it up over APB. A 150 MHz grade of the same engine, release
1.2, and a low-power base at 137.5 MHz, release 1.3, drop into the same
place in the SoC.

![Routed layout](doc/routed.png)

## State of this checkout

The figures and verdicts in the sections below are those of the earlier
layouts and no longer describe what `make` builds. Releases 1.0 and 1.1 are
withdrawn: their RTL can corrupt a steering table word at a core reset and
end a cut-short read OKAY with wrong data. Releases 1.2 and 1.3 take the
reset and BIST mend (`eco/mend_rtl.patch`, `eco/mend_tb.patch`), timed
synchronized `mbist_mode` paths and the kit's density deck, and are laid out
anew. At 6fbc13a:

- The 150 MHz grade's new layout ran the whole sign-off at 9d4c37f:
  SIGNOFF FAIL, 29 checks passed, setup +0.315 ns, hold +0.090 ns,
  63.72 mW. The density deck passed every rule but `TM2.c`, which stays
  open as a `tool:` row in `signoff/pending`. The `exceptions` check failed
  on mbist_mode's bound in shift and mbist, which 6fbc13a removes. It has
  not been signed off again since.
- The low-power base's new layout misses the 3.0 ns insertion delay limit
  at the slow corner after routing (3.125 ns, 2.844 ns at the clock-tree
  stage). A tighter clock slew aim (0.12 ns) gave 3.254 ns, an estimate
  with Metal3's RC changed nothing, and sizing every buffer on the late
  paths broke setup. It is open, and the base was not signed off.
- With density on, no level can reach SIGNOFF PASS or pass `--release`
  while `TM2.c` is open.

## Releases

Each column is the release's signed-off layout, with its figures from the
sign-off runs that the sections below name. Power is sign-off's, at the
typical corner over the back-to-back window; the ratios are the project's
standard-cell power at quarter rate and idle over full load.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Product | 137.5 MHz | 137.5 MHz, ECO 1 | 150 MHz grade | 137.5 MHz low-power base |
| Core clock | 7.272 ns | 7.272 ns | 6.666 ns | 7.272 ns |
| Signed off at | c2ffc69 | 97d5f00 | 4b32162 | e3f2a5d |
| Sign-off and release verdicts | PASS, PASS | PASS, PASS | PASS, PASS | PASS, PASS |
| Full-load power | 57.20 mW | 57.23 mW | 62.80 mW | 48.06 mW |
| Idle, quarter rate over full load | 10.0%, 32.8% | 10.0%, 32.8% | 10.1%, 32.9% | 1.2%, 27.0% |
| Setup, hold slack | +0.507, +0.090 ns | +0.212, +0.090 ns | +0.238, +0.082 ns | +0.236, +0.091 ns |
| Insertion delay, skew, slow corner | 2.37, 0.287 ns | 2.367, 0.279 ns | 2.539, 0.510 ns | 2.972, 0.495 ns |
| Static drop, worse rail | 0.55% | 0.55% | 0.60% | 0.51% |
| Cells after synthesis, placed | 43,407, 53,940 | 43,430, 54,008 | 43,667, 54,444 | 42,994, 54,795 |
| Flops behind clock gates | 97.6% | 97.52% | 97.52% | 99.55% |
| Spare cells | none | none | none | 588 in 49 groups |
| Pins, outline, abstract | | release 1.0's | release 1.1's | release 1.1's |

## Targets

All figures come from one run of `make signoff SIGNOFF_FLAGS=--record` on a
clean clone with the content of commit c2ffc69 (`runs/signoff.rst`, "Sign-off
as a block"), whose layout is that of 001541b. The run column names the
check or bench run inside it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Latency, last beat to result, engine idle | at most 6,500 cycles | 5,510 | bench `latency` | met |
| Lane rate, cycles per detection x lanes / 4 | at most 2,925 | 3,179 x 3/4 = 2,384 | bench `workload` | met |
| Setup slack, every mode and corner, extracted | at least 0 | +0.507 ns | sign-off `slack` | met |
| Hold slack, every mode and corner, extracted | at least 0 | +0.090 ns | sign-off `slack` | met |
| Clock insertion delay, clk, SRAM pins included | at most 3.0 ns | 2.37 ns slow, 1.49 typ, 1.00 fast | `make clock-tree` on the final layout | met |
| Clock skew, clk | at most 0.6 ns | 0.287 ns slow, 0.192 typ, 0.143 fast | `make clock-tree` on the final layout | met |
| Static IR drop at full-load power (2% at 1.25 times full load) | at most 1.6% | 0.55% (6.56 mV); 0.88% on the project's own map | sign-off `ir`; `make closure` | met |
| Idle standard-cell power | at most 15% of full load | 10.0% | `make power-ratios` | met |
| Quarter-rate standard-cell power | at most 40% of full load | 32.8% | `make power-ratios` | met |
| Flops behind clock gates | at least 92% | 97.6% (7,187 of 7,363) | `make gating` | met |
| SRAM enabled cycles, quarter rate | busy cycles + 2% | at most 0.86 of busy (factor banks) | `make sram-enable` | met |
| Core utilization, cells and macros | 52% | 52.0% | `make check-floorplan-final` | met |
| Die area (locked goal) | 3,427,000 to 3,428,500 um2 | 3,427,677 um2 (2156.64 x 1589.36 um) | sign-off `goals` | met |
| Cells after synthesis (locked ceiling) | at most 66,000 | 43,407 | sign-off `size` | met |
| Metal and Activ density, with fill | the kit's rules on the layers the block draws | every rule met on Metal1 to TopMetal1 and Activ by the kit's density deck on 001541b; lowest window Metal3 26.0%; TopMetal2 left to the SoC | sign-off `drc` with the density deck (001541b, `runs/density.rst`); `make density` | met |
| DRC, LVS, antennas, routing | clean | 0 DRC markers with the main and extra rules, fill included; 0 router violations; LVS and antennas clean | sign-off `drc`, `lvs`, `antenna`, `routing` | met |
| Planted faults of the project's checks | every one caught | 12 of 12, and 13 of 13 at release | sign-off `faults` | met |

Sign-off verdict: SIGNOFF PASS, 30 checks passed, and every project check
passed on the same build. The kit's density deck holds a die to chip-level
minima, among them 25% TopMetal2 (`TM2.c`), so the block is signed off
without it and the SoC runs it at chip level over the block's fill. Run on
the block once, it passed every rule but `TM2.c` (`runs/density.rst`).

The design is flat, so sign-off's own timing is the flat timing of the
block. Power figures are standard-cell power at the typical corner over
each run's window, on the final netlist with extracted parasitics.

## Release 1.0

Release 1.0 is signed off at the content of commit c2ffc69. `signoff run
--release` on the build of the run above ended SIGNOFF PASS with 31 checks
passed, the release-only planted fault and the 2% hold on the recorded
figures included (`runs/release.rst`). The hand-off views, the integration
notes and the power reports below belong to it.

## Release 1.1: release 1.0 plus ECO 1

ECO 1 makes the register path's reset handling hold by construction at any
pclk up to 50 MHz. Release 1.0 relied on two counters, and at pclk 5 MHz a
write set up next to a 10 ns core reset landed after it (`runs/eco1.rst`).
The frozen RTL and testbench are unchanged, and make still builds release
1.0's routed DEF byte for byte. The RTL and testbench changes are
patches in `eco/`, applied to copies in the build folder, and `flow/eco.tcl`
makes the change on release 1.0's routed database. The ECO
has its own sign-off configuration, `signoff/kediri_doa_eco1.toml`, with the
same locked limits, a frozen table against release 1.0's database and its
own goals on the cells and nets that it changes.

Release 1.1 is release 1.0 plus ECO 1, signed off at the content of commit
97d5f00. `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of 97d5f00
ended SIGNOFF PASS for release 1.0 (30 checks) and for ECO 1 (30 checks),
with every project check passing on both layouts, and `signoff run
--release` on the ECO's build ended SIGNOFF PASS with 31 checks
(`runs/eco1.rst`, `runs/signoff.rst`, `runs/release.rst`). The ECO added
511 cells, removed 443, moved or resized none and rerouted 1,546 nets,
within its goals of 747, 697, 0, 0 and 1,854. It keeps the old nets that
compute parts of the new cones, found by simulation and proved equal; a
first version that rebuilt whole cones rerouted 2,132 nets and missed the
last goal. Setup slack is +0.212 ns, hold +0.090 ns and the drop 0.55%.

Nothing changes at the pins or in the abstract. Software sees the relink
after a core reset and at power-on, the flush after an APB reset, and
PSLVERR for a response that a core reset cuts short (`doc/interface.rst`,
`doc/integration.rst`).

## Release 1.2: the 150 MHz grade

Release 1.2 is release 1.1's function implemented anew at a 6.666 ns core
clock, as a second product beside the 137.5 MHz one, in the same die,
outline, pins and supply pads. At 3,179 cycles a detection it gives 47,190
detections a second. `make LEVEL=kediri_doa_150` runs the main rules for it
in `build/kediri_doa_150/`, with its own constraints in
`constraints/kediri_doa_150/`, the cell Liberty that sign-off reads, useful
skew on the lanes' early leaves and a last sizing stage on the routed
database (`runs/grade150.rst`). No RTL change was needed. Its sign-off
configuration is `signoff/kediri_doa_150.toml`, with its own locked limits.

The figures come from `make signoff SIGNOFF_FLAGS=--record` on a clean
clone with the content of commit 4b32162, whose grade sign-off ran out of
memory beside the other two levels and was run again alone on the same
build with `make signoff-150 SIGNOFF_FLAGS=--record` (`runs/signoff.rst`,
"Three levels from one checkout"). The project's own figures come from
the same build. A later `make signoff` on a clean clone of e2f370d, with
two sign-offs at a time and the same build inputs, passed for all three
levels with every recorded figure within 2%.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Detection time, detection cycles x 6.666 ns | at most 21,276 ns | 3,179 x 6.666 = 21,191 ns | bench `workload`, sign-off `goals` | met |
| Latency, last beat to result, engine idle | at most 6,500 cycles | 5,510 | bench `latency` | met |
| Lane rate, cycles per detection x lanes / 4 | at most 2,925 | 2,384 | bench `workload` | met |
| Setup slack, every mode and corner, extracted | at least 0 | +0.238 ns | sign-off `slack` | met |
| Hold slack, every mode and corner, extracted | at least 0 | +0.082 ns | sign-off `slack` | met |
| Crossings, bounded by one core period | at most 6.6 ns | +1.96 ns left of 6.6 ns | sign-off `slack` | met |
| Clock insertion delay, clk, SRAM pins included | at most 3.0 ns | 2.539 ns slow, 1.620 typ, 1.102 fast | `make clock-tree-final-150` | met |
| Clock skew, clk | at most 0.6 ns, held at 0.55 ns | 0.510 ns slow, 0.324 typ, 0.225 fast | `make clock-tree-final-150` | met |
| Static IR drop at full-load power | at most 1.6% | 0.60% (7.16 mV); 0.65% on the project's own map | sign-off `ir`; `make closure-150` | met |
| Idle standard-cell power | at most 15% of full load | 10.1% | `make power-ratios-150` | met |
| Quarter-rate standard-cell power | at most 40% of full load | 32.9% | `make power-ratios-150` | met |
| Flops behind clock gates | at least 92% | 97.52% (7,187 of 7,370) | `make gating-150` | met |
| SRAM enabled cycles, quarter rate | busy cycles + 2% | at most 0.86 of busy (factor banks) | `make sram-enable-150` | met |
| Die area (locked goal) | 3,427,000 to 3,428,500 um2 | 3,427,677 um2 | sign-off `goals` | met |
| Pins, pin order, outline and supply pads | release 1.1's | equal | sign-off `frozen`; `make abstract-150` | met |
| Cells after synthesis (locked ceiling) | at most 66,000 | 43,667 (54,444 placed) | sign-off `size` | met |
| DRC, LVS, antennas, routing | clean | 0 DRC markers with the main and extra rules, fill included; 0 router violations; LVS and antennas clean | sign-off `drc`, `lvs`, `antenna`, `routing` | met |
| Planted faults of the project's checks | every one caught | 12 of 12, and 13 of 13 at release | sign-off `faults` | met |
| Release DEFs of 1.0 and 1.1 | byte for byte | both equal | `make release-defs` in the same run | met |

Sign-off verdict: SIGNOFF PASS, 31 checks passed, and every project check
passed on the same build: four-state, scan shift over the eight chains,
gating, SRAM enables, the power ratios, the clock tree, the floorplan and
density. `signoff run --release` on that build ended SIGNOFF PASS with 32
checks, the release-only planted fault and the 2% hold on the 27 recorded
figures included (`runs/release.rst`). Release 1.2 is signed off at the
content of 4b32162. Full-load power is 62.8 mW at sign-off against 57.2 mW
for release 1.1 at 137.5 MHz. `doc/integration.rst` says what the SoC sees
of it: the same pins and abstract, new timing views, a later and wider
clock tree and more power.

## Release 1.3: the low-power base

Release 1.3 is release 1.1's function implemented anew at 137.5 MHz for
less power, in the same die, outline, pins and supply pads, with the same
detection rate and spare cells for a later change in metal alone
(`runs/power_recovery.rst`). `make LEVEL=kediri_doa_lp` runs the main rules
for it in `build/kediri_doa_lp/`, with release 1.0's constraints in
`constraints/kediri_doa_lp/`, the cell Liberty that sign-off reads and the
LEF's layer resistances. Its RTL is release 1.1's with a second patch on top
of ECO 1's, `eco/lp_rtl.patch`: an idle trunk gate in front of the whole
tree, whose enable the specification writes out, and gates on the hand-off
tags and the scan sequencer's per-detection registers. The clock tree's
buffers are sized to their loads, where every buffer of release 1.1 is a
buf_16. Its sign-off configuration is `signoff/kediri_doa_lp.toml`, with
its own locked limits and two goals on power and detection cycles.

The figures come from `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a
clean clone with the content of commit f229c02 (`runs/signoff.rst`, "Four
levels from one clean clone"), which signed off all four levels, and the
project's own figures from the same build. The layout is that of 98f2925,
whose first sign-off gave the same figures ("Low-power base"). The same
build, brought to e3f2a5d, which changed the gating and power-ratios checks
and the base's planted faults but no design file, was signed off again and
released (`runs/signoff.rst`, "The low-power base at e3f2a5d";
`runs/release.rst`); the planted-fault row is from those runs.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Full-load power (locked goal) | at most 50.3 mW | 48.06 mW (57.23 in release 1.1) | sign-off `power`, `goals` | met |
| Detection cycles (locked goal) | at most 3,179 | 3,179 | bench `workload`, sign-off `goals` | met |
| Idle standard-cell power, typical | at most 2.0 mW | 0.44 mW (4.55 in release 1.1) | `make power-ratios-lp` | met |
| Latency, last beat to result, engine idle | at most 6,500 cycles | 5,510 | bench `latency` | met |
| Lane rate, cycles per detection x lanes / 4 | at most 2,925 | 2,384 | bench `workload` | met |
| Setup slack, every mode and corner, extracted | at least 0 | +0.236 ns | sign-off `slack` | met |
| Hold slack, every mode and corner, extracted | at least 0 | +0.091 ns | sign-off `slack` | met |
| Crossings, bounded by one core period | at most 7.0 ns | +2.19 ns left of 7.0 ns (bridge into the core) | sign-off `slack`; `make path-classes-lp` | met |
| Clock insertion delay, clk, SRAM pins included | at most 3.0 ns | 2.972 ns slow, 1.853 typ, 1.209 fast | `make clock-tree-final-lp` | met |
| Clock skew, clk | at most 0.6 ns, held at 0.55 ns | 0.495 ns slow, 0.306 typ, 0.194 fast | `make clock-tree-final-lp` | met |
| Static IR drop at full-load power | at most 1.6% on each rail | 0.48% VDD, 0.51% VSS (6.17 mV); 0.52% and 0.51% on the project's own map | sign-off `ir`; `make closure-lp` | met |
| Idle standard-cell power | at most 15% of full load | 1.2% | `make power-ratios-lp` | met |
| Quarter-rate standard-cell power | at most 40% of full load | 27.0% | `make power-ratios-lp` | met |
| Flops behind clock gates | at least 92% | 99.55% (7,338 of 7,371) | `make gating-lp` | met |
| SRAM enabled cycles, quarter rate | busy cycles + 2% | at most 0.86 of busy (factor banks) | `make sram-enable-lp` | met |
| Wake cases of the trunk gate | each wakes an idle engine | 5 of 5 | `make wake-lp` | met |
| Spare cells | about 1% of the placed cells, unconnected and in place | 588 in 49 groups, 1.07% of 54,795 | `make spares-lp` | met |
| Die area (locked goal) | 3,427,000 to 3,428,500 um2 | 3,427,677 um2 | sign-off `goals` | met |
| Pins, pin order, outline and supply pads | release 1.1's | equal | sign-off `frozen`; `make abstract-lp` | met |
| Cells after synthesis (locked ceiling) | at most 66,000 | 42,994 (54,795 placed) | sign-off `size` | met |
| DRC, LVS, antennas, routing | clean | 0 DRC markers with the main and extra rules, fill included; 0 router violations; LVS and antennas clean | sign-off `drc`, `lvs`, `antenna`, `routing` | met |
| Planted faults of the project's checks | every one caught | 13 of 13, and 14 of 14 at release | sign-off `faults` | met |

Sign-off verdict: SIGNOFF PASS, 31 checks passed, and every project check
passed on the same build: four-state, scan shift over the eight chains,
gating, SRAM enables, the power ratios, the wake cases, the spares, the
clock tree, the floorplan and density. The first `signoff run --release`
on that build ended `SIGNOFF FAIL`: the trunk gate hid the release-only
fault that holds the lanes' gates open from the power ratios. The gating
check now fails a gate with a constant enable, which catches it in every
run, and the power-ratios check judges the 2.0 mW idle limit, which a new
release-only fault with the trunk gate held open must fail
(`runs/faults.rst`, "The low-power base"). At e3f2a5d the sign-off run
and `signoff run --release` each ended SIGNOFF PASS with 32 checks,
with 13 of 13 planted faults caught, 14 of 14 at release, and the 26
recorded figures within 2% (`runs/release.rst`, "Release 1.3, the low-power base"). Release 1.3 is
released at the content of e3f2a5d with the layout of 98f2925. Full-load
power is 48.06 mW at sign-off, 16% below release 1.1's 57.23 mW.
`doc/integration.rst` says what the SoC sees of it: the same pins and
abstract, new timing and power views, a slower clock tree and
the places of the spares.

## Hand-off

`make handoff` collects the hand-off views into `build/kediri_doa/handoff/`
with their SHA-256 checksums: the routed database and DEF, the GDS with
fill, the netlist, SPEF and Liberty for the slow, typical and fast corners,
the LEF abstract, the SDC of each mode and the full-load, quarter-rate and
idle power reports. `make handoff-open` opens them once as the SoC would
(`runs/handoff.rst`). `make handoff-eco1` and `make handoff-open-eco1` do
the same for release 1.1 in `build/kediri_doa_eco1/handoff/`, and
`make handoff-150` and `make handoff-open-150` for release 1.2 in
`build/kediri_doa_150/handoff/`. `doc/integration.rst` gives chip integration what it
needs to place, power, clock, time and test the block, and
`doc/interface.rst` the ports and registers.

## State

Closed:

- Specification, interface, integration notes and review table in `doc/`,
  and the bit-exact model with its floating reference and the generated
  cases in `model/` and `tests/cases/`.
- The RTL at full size, frozen with NUM_LANES = 3, chosen at the first
  synthesis (`runs/first_synthesis.rst`).
- The self-checking testbench: eleven runs, coverage, mutants (27 of 30 and
  19 of 20 caught) and gate-level simulation pass in sign-off.
- Constraints for the func, shift and mbist modes, and the flow from
  synthesis to GDS with scan, the clock tree, routing, fill and hand-off
  views.
- The outline, fixed at RTL freeze and now a locked goal: die 2156.64 x
  1589.36 um, 3,427,677 um2.
- Metal and Activ fill in the GDS, kept clear of pins, landing pads, clock
  nets and critical paths (`runs/density.rst`).
- Planted faults for every project check, caught in sign-off
  (`runs/faults.rst`).
- The worst paths, the named risks and the cells that layout added, read at
  the signed-off layout (`runs/closure.rst`). The power grid fault found
  there, lane-slot straps with no path to a pad, was fixed in the flow.
- The hand-off folder, its first look from the SoC's side
  (`runs/handoff.rst`), and the power reports (`runs/power.rst`).
- Release 1.0, signed off at the content of c2ffc69 (`runs/release.rst`).
- ECO 1 on release 1.0's routed database and release 1.1, signed off at the
  content of 97d5f00 (`runs/eco1.rst`, `runs/release.rst`).
- The 150 MHz grade and release 1.2, signed off at the content of 4b32162
  (`runs/grade150.rst`, `runs/release.rst`). Its flow times with the
  Liberty and layer resistances that sign-off reads, and useful skew delays
  the lanes' early leaves.
- ECO 1's configuration includes the project's planted faults that apply to
  its layout, and all 8 are caught (`runs/faults.rst`).
- The low-power base, signed off with the other three levels by one
  `make signoff SIGNOFF_FLAGS=--record` on a clean clone of f229c02, which
  rebuilt releases 1.0, 1.1 and 1.2 and found their routed DEFs unchanged
  (`runs/power_recovery.rst`, `runs/signoff.rst`): full-load power 48.06 mW
  at sign-off, idle standard-cell power 0.44 mW, the trunk gate and its
  wake cases, the spare cells and their check, and power at the slow,
  typical and fast corners for releases 1.1 and 1.3 (`make power-corners`),
  which both hand-off folders carry.
- Release 1.3, signed off and released at the content of e3f2a5d with the
  layout of 98f2925 (`runs/release.rst`). The gating check fails a clock
  gate with a constant enable, and the base's power-ratios check judges
  its 2.0 mW idle limit; both were seen to fail on planted faults. With
  these checks, `make signoff` on the same clean clone at 6b357e5 signed
  off all four levels again, with every release DEF unchanged and every
  recorded figure held (`runs/signoff.rst`, "Four levels at 6b357e5").

Open, or not checked:

- At the base, the planted fault that holds the trunk gate open is caught
  by 0.103 mW: idle standard-cell power reads 2.103 mW against the 2.0 mW
  limit, since the sized tree alone comes close to it. At a release the
  mutant check counts the release bench alone, which leaves 27 of 30 and
  19 of 20: the two SRAM busy-term mutants that only keep the trunk gate
  open longer are caught by the wake bench, which sign-off counts and a
  release does not. The base's hand-off was collected and opened in the
  working checkout on a build whose routed DEF is byte for byte the
  signed-off one (`runs/handoff.rst`).
- At the base, the routed tree leaves little margin: insertion delay is
  2.972 ns against 3.0 ns and skew 0.495 ns against the 0.55 ns that the
  check holds. Routing added 0.28 ns to the latest sinks, behind a buf_4
  leaf that drives a long wire into a factor bank's load gate. The flow
  does not yet size such leaves after the global route.
- At the base, setup buffers were not reduced: 6,619 against release 1.1's
  6,435, most of them from synthesis. Hold buffers fell to 1,659 from
  1,846. Power recovery by downsizing was tried and saved 0.25 mW for
  0.13 ns of setup slack, and was not kept.
- At the base, no drawn mutant landed on the trunk gate's enable or the new
  tag gates. In the first recorded run (98f2925) two mutants of the SRAM
  busy term survived, because they only keep the trunk gate open longer.
  The wake bench now checks that the trunk clock stops within 24 cycles of
  every idle stretch, and the four-level run caught both: 28 of 30 in all
  and 20 of 20 in the control logic, with release 1.0's survivors 9 and 19
  left. Single terms of the enable can each be removed without a change at
  the ports, because the terms cover each other.
- Repeated code: the wake bench repeats the locked bench's register map,
  port declarations, clocks, power-on reset and clock step, and its port
  declarations have the shape of the scan-shift bench's, because the locked
  bench keeps these inside its own module and may not change. The spare
  check's loop over a report's lines has the shape of the scan-chain
  check's, and the gate monitor's counting window that of the SRAM-enable
  top's; the search for repeated code marks both as boilerplate, and the
  SRAM-enable top, a check of every level, was left as it is.
  `flow/eco.tcl` still repeats the write and report steps of
  `flow/final.tcl`, because release 1.0's flow scripts are frozen.
- `mbist_mode` rising on an idle engine is covered by the wake bench alone:
  `make wake-cover-lp` found that no run of the release bench reaches it,
  while each of the other four wake cases is reached by at least one
  (`runs/power_recovery.rst`, "Wake cases and the runs that cover them").

- DRC and LVS treat the SRAM macros as the kit's black boxes, so their
  insides were not checked. The stricter antenna deck, which counts only
  drivers joined below the checked metal, was not run.
- Sign-off's `rtl` check rests 482 of 24,992 compare points (bits of the
  lane products) on 20,000 random cycles. Its `equiv` check and the flow's
  two-step equivalence proof are complete.
- The fill's coupling is bounded, not extracted: with every fill shape
  grounded, the worst setup path loses 0.148 ns in the flow's extraction,
  which sign-off's margin of +0.507 ns covers. Floating fill was not
  extracted.
- In releases 1.0 and 1.1 the flow reads the worst setup path 0.35 ns below
  sign-off, because it takes the kit's cell Liberty, whose pin capacitances
  are ranges, where sign-off takes the platform's. Its drop map reads 0.88%
  against 0.55%, because the database carries the placement RC script's
  layer resistances. Both were traced (`runs/closure.rst`, "Correlation
  with sign-off"), and neither setting was changed for those releases. The
  150 MHz grade reads sign-off's Liberty and the LEF's resistances, and
  there the flow is within 0.09 ns and 0.05 percentage point of sign-off.
- In releases 1.0 and 1.1 the lanes' first multiplier stage is the worst
  setup path, with 0.3 ns of clock skew against it. Useful skew was tried
  on the 150 MHz grade only.
- The block has 43,407 cells against the 33,000 of the plan, because a lane
  came to 7,194 cells (`runs/first_synthesis.rst`).
- The D-saturated flag is set in most strong scenes (y clips at about 20 dB
  of per-element SNR). The specification says so, and the flag marks bins
  far from any peak.
- In release 1.0 the register path's reset windows hold only at the
  specified clock ratio. At pclk 5 MHz a write set up next to a 10 ns core
  reset lands after it, and at 50 MHz a read cut short by a core reset can
  end OKAY with 0. ECO 1 removes both in release 1.1 (`runs/eco1.rst`).
- Four mutants survive, each judged to change nothing at the ports
  (`runs/mutants.rst`).
- The SoC-side timing of the views was looked at once in an empty top with
  no wires (`runs/handoff.rst`). Power of releases 1.0 and 1.2 is at the
  typical corner only.
- ECO 1's `equiv` compares its routed netlist with the ECO's synthesis
  netlist, release 1.0's with the change list made in it. Against the
  patched RTL's full synthesis it was undecided on 168 registers of the
  lanes' second products, which that synthesis maps anew and the ECO keeps.
  The `rtl` check proves the ECO's netlist against the patched RTL, with 480
  of 25,013 points, bits of the lane products, on random cycles as in
  release 1.0.
- After ECO 1 the worst setup path is the crossing from the bridge's held
  address into the register file's response, with 0.21 ns left of its 7 ns
  bound at sign-off against 1.65 ns before. Its new part is nine cells
  that synthesis sized for area (`runs/eco1.rst`).
- At the 150 MHz grade, the useful-skew step judges its leaves on the
  global route's estimates, and its routed effect was read afterwards, not
  predicted. The grade's RTL fallbacks (Cholesky operand select, factor
  copy stage, registered crossing address) were not needed and were not
  written. The bench's watchdog margins at 6.666 ns were estimated from the
  runs' end times only (27 to 56% of each limit).
- At the grade too, the fill's coupling is bounded, not extracted: with
  every fill shape grounded, the worst setup path goes from +0.148 to
  +0.098 ns in the flow's extraction (`make closure-150`).

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the `lock`, `design` and `bench` checks of ECO 1 on the
patched copies, of the 150 MHz grade at 6.666 ns and of the low-power base
with its power patch, the flow through
placement and scan stitching, the
equivalence proof of that netlist against the RTL, `signoff run --early` on
the placed DEF, and the floorplan and scan check. `make` rebuilds the layout,
the GDS with fill, the views and the hand-off folder from the committed
files into `build/`. `make signoff` takes a clean checkout to GDS for
release 1.0, ECO 1 on release 1.0's database, the 150 MHz grade and the
low-power base, one after another. `make release-defs` then compares the
routed DEFs of releases 1.0, 1.1 and 1.2 with the checksums in
`signoff/release_defs.sha256`, and fails on any difference or a missing
DEF. Last, the project's own checks and the whole sign-off run for the
levels side by side, two at a time by default (`SIGNOFF_JOBS`), since three
at once ran out of memory. It passes only when all four end in SIGNOFF
PASS. Each level has its own target as well: `make signoff-10`, `make
signoff-eco1`, `make signoff-150` and `make signoff-lp`. `make TARGET-150`
and `make TARGET-lp` run any main target for the grade or the base after
building release 1.0 and ECO 1, and `make LEVEL=kediri_doa_150 TARGET` or
`make LEVEL=kediri_doa_lp TARGET` runs it on what is built.

The project needs the installed sign-off command `signoff` (configuration in
`signoff/kediri_doa.toml`, `signoff/kediri_doa_eco1.toml`,
`signoff/kediri_doa_150.toml`, `signoff/kediri_doa_lp.toml` and the planted
faults in `signoff/faults*.toml`, locked limits in
`signoff/kediri_doa.limits.toml`, `signoff/kediri_doa_150.limits.toml` and
`signoff/kediri_doa_lp.limits.toml`,
open items in `signoff/pending`, which the project's checks delete when it
is empty, as it is now), the IHP SG13G2 PDK in `$PDK_ROOT`, the layout
platform in `$FLOW_HOME`, KLayout's Python module for the fill, and the
tools listed in `tools/README.rst`, which also says which tool runs each
step.

Generated files are committed with their generators: `tests/cases/` by
`model/gen_cases.py`, `constraints/kediri_doa_150/` by
`scripts/grade_constraints.py` (`make constraints-150`),
`constraints/kediri_doa_lp/` by the same script (`make constraints-lp`),
`doc/placed.png` and `doc/routed.png` by `make pictures`,
`doc/placed_150.png` and `doc/routed_150.png` by `make pictures-150`,
`doc/placed_lp.png` and `doc/routed_lp.png` by `make pictures-lp`,
`doc/spare_places_lp.csv` by `make spare-places-lp`, `doc/ir_vdd.png` and
`doc/ir_vss.png` by `make closure`, and `runs/signoff.csv` by `make signoff
SIGNOFF_FLAGS=--record`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `kediri_doa` |
| `tb/` | self-checking testbench |
| `tests/` | generated cases, the testbenches of the project's own checks, and planted faults |
| `model/` | bit-exact model, floating reference and case generator |
| `constraints/` | SDC for the func, shift and mbist modes, the 150 MHz grade's in `kediri_doa_150/` and the low-power base's in `kediri_doa_lp/` |
| `flow/` | one layout script per stage, with the settings of each level |
| `scripts/` | the project's own checks, fill, closure reports and the flow's utilities |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configurations of release 1.0, ECO 1, the 150 MHz grade and the low-power base, planted faults, locked limits, the release DEFs' checksums and open items |
| `eco/` | ECO 1's RTL and testbench patches and its added bench run, and the low-power base's RTL patch on top of ECO 1's |
| `doc/` | specification, interface, integration notes, review table, layout and drop pictures, and the low-power base's spare places |
| `runs/` | run table and records |
