# Kediri-DOA

Kediri-DOA is the minimum-variance angle engine of an automotive imaging
radar SoC, in IHP SG13G2. For each range-Doppler cell that the CFAR block
detects, it takes four snapshots of 16 virtual channels, builds the
forward-backward smoothed 8x8 covariance with diagonal loading, factors it,
scans 256 angle bins on three parallel lanes and returns up to four peaks.
The block is flat, with 12 SRAM macros and about 44,000 standard cells after
synthesis (55,000 placed with scan, clock tree and repair). Software sets it
up over APB.

Two products are offered, both in the same die, outline, pins and supply
pads: release 1.2, a 150 MHz grade, and release 1.3, a low-power base at
137.5 MHz. Releases 1.0 and 1.1 are withdrawn.

![Routed layout of release 1.3](doc/routed_lp.png)

## State

The figures below come from one sign-off run of each level, `make
LEVEL=kediri_doa_150 signoff` and `make LEVEL=kediri_doa_lp signoff` with
`SIGNOFF_FLAGS=--record THREADS=8`, on the build that `make` made from the
content of commit 763047a (`runs/table.rst`, "Sign-off"). The project's
own figures come from the same builds.

- Neither release is signed off. Each sign-off run ended SIGNOFF OPEN with
  every check passed but `drc`, whose one open item is the kit's density rule
  `TM2.c`: TopMetal2 must cover 25% of the die. The block leaves TopMetal2
  to the SoC, as the specification gives, so it cannot meet a rule that the
  kit writes for a whole chip. The rule stays open as a `tool:` row in
  `signoff/pending` for each level, and `make density`, which fails on any
  TopMetal2 drawn, stands in for it. Every other density rule of the deck
  passed on both layouts, on Metal1 to TopMetal1, Activ and GatPoly. While
  that row is open neither level can end SIGNOFF PASS or pass `signoff run
  --release`, so neither is released at its new layout.
- Both releases take the reset and BIST mend (`eco/mend_rtl.patch`,
  `eco/mend_tb.patch`): the flops that drive each SRAM macro take the core
  reset at a `clk` edge, the register file's held response has no reset,
  the scan sequencer's assertion judges only words that were read, and the
  synchronized `mbist_mode` is timed in every mode (`runs/mend.rst`).
- Both releases also take the table mend (`eco/table_rtl.patch`,
  `eco/table_tb.patch`): an SRAM wrapper reports a request that its BIST
  port switch drops, and the register file then ends that table access with
  PSLVERR and no effect. Both releases were laid out anew from synthesis
  with the two mends (`runs/table.rst`).
- Releases 1.0 and 1.1 are withdrawn. Their RTL can corrupt a steering
  table word at a core reset, and 1.1 can end a read cut short by a core
  reset OKAY with wrong data. Their register file and SRAM wrappers have
  the structure that the table mend changes, so a table access that meets
  a change of `mbist_mode` can end OKAY there too (read, not simulated).
  They are not offered for use.

## Releases

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Product | 150 MHz grade | 137.5 MHz low-power base |
| Core clock | 6.666 ns | 7.272 ns |
| Sign-off verdict | SIGNOFF OPEN, only `TM2.c` open | SIGNOFF OPEN, only `TM2.c` open |
| Full-load power, sign-off | 65.56 mW | 47.37 mW |
| Idle, quarter rate over full load | 10.9%, 33.5% | 1.2%, 27.1% |
| Setup, hold slack | +0.224, +0.091 ns | +0.409, +0.089 ns |
| Insertion delay, skew, slow corner | 2.710, 0.510 ns | 2.582, 0.359 ns |
| Static drop, worse rail | 0.72% | 0.51% |
| Cells after synthesis, placed | 43,974, 54,967 | 43,181, 54,041 |
| Flops behind clock gates | 97.17% | 99.53% |
| Spare cells | none | 588 in 49 groups |
| Pins, outline, abstract | release 1.1's | release 1.1's |

## Targets

Each row names the check or bench run inside the sign-off runs above, or
the project's check on the same build.

| Target | Limit | Release 1.2 | Release 1.3 | Run | State |
|---|---|---|---|---|---|
| Latency, last beat to result, engine idle | at most 6,500 cycles | 5,510 | 5,510 | bench `latency` | met |
| Lane rate, cycles per detection x lanes / 4 | at most 2,925 | 2,384 | 2,384 | bench `workload` | met |
| Detection time (release 1.2's locked goal) | at most 21,276 ns | 3,179 x 6.666 = 21,191 ns | | sign-off `goals` | met |
| Full-load power (release 1.3's locked goal) | at most 50.3 mW | | 47.37 mW | sign-off `power`, `goals` | met |
| Setup slack, every mode and corner, extracted | at least 0 | +0.224 ns | +0.409 ns | sign-off `slack` | met |
| Hold slack, every mode and corner, extracted | at least 0 | +0.091 ns | +0.089 ns | sign-off `slack` | met |
| Clock insertion delay, clk, SRAM pins included | at most 3.0 ns | 2.710 slow, 1.732 typ, 1.185 fast | 2.582 slow, 1.673 typ, 1.137 fast | `make clock-tree-final` | met |
| Clock skew, clk (held at 0.55 ns) | at most 0.6 ns | 0.510 slow, 0.333 typ, 0.233 fast | 0.359 slow, 0.249 typ, 0.192 fast | `make clock-tree-final` | met |
| Static IR drop at full-load power (2% at 1.25 times full load) | at most 1.6% | 0.72% | 0.51% | sign-off `ir` | met |
| Idle standard-cell power | at most 15% of full load | 10.9% | 1.2% | `make power-ratios` | met |
| Idle standard-cell power, typical (release 1.3) | at most 2.0 mW | | 0.446 mW | `make power-ratios` | met |
| Quarter-rate standard-cell power | at most 40% of full load | 33.5% | 27.1% | `make power-ratios` | met |
| Flops behind clock gates | at least 92% | 97.17% (7,187 of 7,396) | 99.53% (7,362 of 7,397) | `make gating` | met |
| SRAM enabled cycles, quarter rate | busy cycles + 2% | at most 0.86 of busy | at most 0.86 of busy | `make sram-enable` | met |
| Synchronized `mbist_mode` timed in every mode | setup and hold | timed, met | timed, met | `make mode-sync`, sign-off `slack` | met |
| Die area (locked goal) | 3,427,000 to 3,428,500 um2 | 3,427,677 um2 | 3,427,677 um2 | sign-off `goals` | met |
| Pins, pin order, outline and supply pads | release 1.1's | equal | equal | sign-off `frozen` | met |
| Cells after synthesis (locked ceiling) | at most 66,000 | 43,974 | 43,181 | sign-off `size` | met |
| DRC with the main, extra and density rules | no marker | `TM2.c` only | `TM2.c` only | sign-off `drc` | open (`tool:` row) |
| LVS, antennas, routing | clean | clean, 0 router violations | clean, 0 router violations | sign-off `lvs`, `antenna`, `routing` | met |
| Planted faults of the project's checks | every one caught | 13 of 13 | 14 of 14 | sign-off `faults` | met |
| Routed DEFs rebuild byte for byte | equal to `signoff/release_defs.sha256` | equal | equal | `make release-defs` | met |

The design is flat, so sign-off's own timing is the flat timing of the
block. Power figures are sign-off's, at the typical corner over the
back-to-back window, and the ratios are the project's standard-cell power
on the final netlist with extracted parasitics.

## Withdrawn releases

Release 1.0 (first signed off at c2ffc69) and release 1.1, release 1.0
plus ECO 1 on its routed database (first signed off at 97d5f00), were last
signed off with the other levels at 6b357e5 (`runs/signoff.rst`, "Four
levels at 6b357e5"), before the density deck was turned on and before the
faults that the two mends remove were found. Their frozen RTL, testbench
and flow, ECO 1's patches in `eco/` and `flow/eco.tcl` stay in the tree,
because releases 1.2 and 1.3 are built on them: the mends are patched on
top of ECO 1's sources, and the new layouts take release 1.1's routed pins.
`make signoff` therefore still builds both layouts and checks that their
routed DEFs are unchanged, but signs off only releases 1.2 and 1.3. `make
signoff-10` and `make signoff-eco1` still run their sign-offs, which CI
leaves out. Their layouts were held to the density deck once more, alone
(`runs/density.rst`), and passed every rule but `TM2.c`.

## Hand-off

`make LEVEL=kediri_doa_150 handoff` and `make LEVEL=kediri_doa_lp handoff`
collect each release's views into `build/LEVEL/handoff/` with their SHA-256
checksums: the routed database and DEF, the GDS with fill, the netlist, SPEF
and Liberty for the slow, typical and fast corners, the LEF abstract, the
SDC of each mode and the full-load, quarter-rate and idle power reports
(release 1.3 also at the slow and fast corners). `make handoff-open` opens
them once as the SoC would. `doc/integration.rst` gives chip integration
what it needs to place, power, clock, time and test the block, and
`doc/interface.rst` the ports and registers.

## Open, or not checked

- `TM2.c` is open at both levels, as above. No level can be released while
  it is.
- The reset and BIST mend and the table mend were checked by the bench in
  RTL and gate-level simulation and by sign-off. Zero-delay simulation
  cannot show a pin moving inside a macro's setup window, so the SRAM
  control's pin-timing assertion judges the cycle-level cause, not the
  analog event.
- The table mend's bench cases move the mode in 26 steps of 3.1 ns across
  each TABLE_DATA_HI access, reads at the rise and writes at the fall. A
  write that meets the rise cannot be seen at the ports beyond its response
  and TABLE_ADDR, because the march then overwrites the word, and reads of
  TABLE_DATA_LO take the same path as those of TABLE_DATA_HI. Neither was
  swept. No mutant of either sign-off run fell on the new drop report.
- Mutants: sign-off catches 29 of 30 and 19 of 20 at both levels. The
  survivors are judged to change nothing at the ports (`runs/mutants.rst`):
  9 and 93 at release 1.2, 9 and 110 at release 1.3. Mutant 110 stops one
  SRAM wrapper's own reset synchronizer in its released state, which the
  other eleven wrappers mask.
- Release 1.2's lowest Metal3 window measures 25.04% in the project's own
  density figures, against the kit's 25% minimum, which the deck passed
  (`runs/density.rst`).
- DRC and LVS treat the SRAM macros as the kit's black boxes, so their
  insides were not checked. The stricter antenna deck, which counts only
  drivers joined below the checked metal, was not run.
- Sign-off's `rtl` check rests about 480 of 25,091 compare points (bits of
  the lane products) on 20,000 random cycles. Its `equiv` check and the
  flow's two-step equivalence proof are complete.
- The fill's coupling is bounded, not extracted: with every fill shape
  grounded, the grade's worst setup path lost 0.05 ns in the flow's
  extraction on the earlier layout (`runs/closure.rst`). It was not measured
  again on the new layouts.
- The SoC-side timing of the views was looked at in an empty top with no
  wires (`make handoff-open`).
- The block has about 44,000 cells against the 33,000 of the plan, because
  a lane came to 7,194 cells (`runs/first_synthesis.rst`).
- The D-saturated flag is set in most strong scenes (y clips at about 20 dB
  of per-element SNR). The specification says so, and the flag marks bins
  far from any peak.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks of release 1.2 and the `lock`, `design` and `bench` checks
of release 1.3, on their patched copies of the RTL and testbench. It then
builds release 1.0 and ECO 1, whose routed pins the two releases take, and
for each release runs the flow through placement and scan stitching, the
equivalence proof of that netlist against the RTL, `signoff run --early` on
the placed DEF, and the floorplan and scan check.

`make signoff` takes a clean checkout to GDS for release 1.0, ECO 1 on its
database, release 1.2 and release 1.3, one after another, checks the routed
DEFs against `signoff/release_defs.sha256`, and then runs the project's own
checks and the whole sign-off of releases 1.2 and 1.3 side by side. It
passes on SIGNOFF PASS, or on SIGNOFF OPEN while a level's only pending rows
are the sign-off command's own (`tool:`). `make TARGET-150` and `make
TARGET-lp` run any main target for release 1.2 or 1.3 after building release
1.0 and ECO 1, and `make LEVEL=kediri_doa_150 TARGET` or `make
LEVEL=kediri_doa_lp TARGET` runs it on what is built.

The project needs the installed sign-off command `signoff` (configurations
in `signoff/*.toml`, planted faults in `signoff/faults*.toml`, locked limits
in `signoff/*.limits.toml`, open items in `signoff/pending`), the IHP SG13G2
PDK in `$PDK_ROOT`, the layout platform in `$FLOW_HOME`, KLayout's Python
module for the fill, and the tools listed in `tools/README.rst`, which also
says which tool runs each step.

Generated files are committed with their generators: `tests/cases/` by
`model/gen_cases.py`, `constraints/kediri_doa_150/` and
`constraints/kediri_doa_lp/` by `scripts/grade_constraints.py` (`make
constraints-150`, `make constraints-lp`), the layout pictures in `doc/` by
`make pictures`, `make pictures-150` and `make pictures-lp`,
`doc/spare_places_lp.csv` by `make spare-places-lp`, `doc/ir_vdd.png` and
`doc/ir_vss.png` by `make closure`, and `runs/signoff.csv` by the sign-off
runs with `SIGNOFF_FLAGS=--record`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of release 1.0, one module per file, top `kediri_doa` |
| `tb/` | self-checking testbench of release 1.0 |
| `eco/` | ECO 1's RTL and testbench patches, the reset and BIST mend's and the table mend's patches on top of them, and the low-power patch on top of the mends |
| `tests/` | generated cases, the testbenches of the project's own checks, and planted faults |
| `model/` | bit-exact model, floating reference and case generator |
| `constraints/` | SDC for the func, shift and mbist modes, release 1.2's in `kediri_doa_150/` and release 1.3's in `kediri_doa_lp/` |
| `flow/` | one layout script per stage, with the settings of each level |
| `scripts/` | the project's own checks, fill, closure reports and the flow's utilities |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configurations, planted faults, locked limits, the routed DEFs' checksums and open items |
| `doc/` | specification, interface, integration notes, review table, layout and drop pictures, and release 1.3's spare places |
| `runs/` | run table and records |
