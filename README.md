# Kediri-DOA

Kediri-DOA is the minimum-variance angle engine of an automotive imaging
radar SoC, in IHP SG13G2 at 137.5 MHz. For each range-Doppler cell that the
CFAR block detects, it takes four snapshots of 16 virtual channels, builds
the forward-backward smoothed 8x8 covariance with diagonal loading, factors
it, scans 256 angle bins on three parallel lanes and returns up to four
peaks. The block is flat, with 12 SRAM macros and 43,407 standard cells
after synthesis (53,949 placed with scan, clock tree and repair). Software sets it
up over APB.

![Routed layout](doc/routed.png)

## Targets

All figures come from one run of `make signoff SIGNOFF_FLAGS=--record` on a
clean clone with the content of commit 77bc248 (`runs/signoff.rst`). The
run column names the check or bench run inside it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Latency, last beat to result, engine idle | at most 6,500 cycles | 5,510 | bench `latency` | met |
| Lane rate, cycles per detection x lanes / 4 | at most 2,925 | 3,179 x 3/4 = 2,384 | bench `workload` | met |
| Setup slack, every mode and corner, extracted | at least 0 | +0.253 ns | sign-off `slack` | met |
| Hold slack, every mode and corner, extracted | at least 0 | +0.095 ns | sign-off `slack` | met |
| Clock insertion delay, clk, SRAM pins included | at most 3.0 ns | 2.35 ns slow, 1.48 typ, 0.99 fast | `make clock-tree` on the final layout | met |
| Clock skew, clk | at most 0.6 ns | 0.285 ns slow, 0.192 typ, 0.141 fast | `make clock-tree` on the final layout | met |
| Static IR drop at full-load power (2% at 1.25 times full load) | at most 1.6% | 1.03% (12.4 mV) | sign-off `ir` | met |
| Idle standard-cell power | at most 15% of full load | 10.0% | `make power-ratios` | met |
| Quarter-rate standard-cell power | at most 40% of full load | 32.8% | `make power-ratios` | met |
| Flops behind clock gates | at least 92% | 97.6% (7,187 of 7,363) | `make gating` | met |
| SRAM enabled cycles, quarter rate | busy cycles + 2% | at most 0.86 of busy (factor banks) | `make sram-enable` | met |
| Core utilization, cells and macros | 52% | 52.0% | `make check-floorplan-final` | met |
| Cells after synthesis (locked ceiling) | at most 66,000 | 43,407 | sign-off `size` | met |
| DRC, LVS, antennas, routing | clean | 0 DRC and router violations, LVS and antennas clean | sign-off `drc`, `lvs`, `antenna`, `routing` | met |

Sign-off verdict: SIGNOFF PASS (29 checks passed, 5 not applicable), with
every project check passing on the same build. The design is signed off at
the content of commit 77bc248.

The design is flat, so sign-off's own timing is the flat timing of the
block. Power figures are standard-cell power at the typical corner over
each run's window, on the final netlist with extracted parasitics.

## State

Closed:

- Specification, interface and review table in `doc/`, and the bit-exact
  model with its floating reference and the generated cases in `model/` and
  `tests/cases/`.
- The RTL at full size, frozen with NUM_LANES = 3, chosen at the first
  synthesis (`runs/first_synthesis.rst`).
- The self-checking testbench: eleven runs, coverage, mutants (27 of 30 and
  19 of 20 caught) and gate-level simulation pass in sign-off.
- Constraints for the func, shift and mbist modes, and the flow from
  synthesis to GDS with scan, the clock tree, routing and hand-off views.
- The outline, fixed at RTL freeze: core 2132.64 x 1523.34 um, die
  2156.64 x 1589.36 um, die area 3,427,677 um2.
- The project's own checks listed in the targets table, and the scan shift
  through all eight chains and the four-state reset check on the final
  netlist.

Open, or not checked:

- Metal density and a stricter antenna deck, one that counts only drivers
  joined below the checked metal, were not run. DRC and LVS treat the SRAM macros as the kit's black boxes.
- Sign-off's `rtl` check rests 480 of 24,992 compare points (bits of the
  lane products) on 20,000 random cycles. Its `equiv` check and the flow's
  two-step equivalence proof are complete.
- The block has 43,407 cells against the 33,000 of the plan, because a lane
  came to 7,194 cells (`runs/first_synthesis.rst`).
- The D-saturated flag is set in most strong scenes (y clips at about 20 dB
  of per-element SNR). The specification says so, and the flag marks bins
  far from any peak.
- The register path's reset windows hold at the specified clock ratio. They
  are timing arguments, not proofs by construction (`doc/interface.rst`).
- Four mutants survive, each judged to change nothing at the ports
  (`runs/mutants.rst`).
- No release run (`signoff run --release`) has been made.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `make ci`: sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the flow through placement and scan stitching, the
equivalence proof of that netlist against the RTL, `signoff run --early` on
the placed DEF, and the floorplan and scan check. `make` rebuilds the layout
from the committed files into `build/`, and `make signoff` takes a clean
checkout to GDS, runs the project's own checks and then the whole sign-off.

The project needs the installed sign-off command `signoff` (configuration in
`signoff/kediri_doa.toml`, locked limits in `signoff/kediri_doa.limits.toml`),
the IHP SG13G2 PDK in `$PDK_ROOT` and the layout platform in `$FLOW_HOME`,
and the tools listed in `tools/README.rst`, which also says which tool runs
each step.

Generated files are committed with their generators: `tests/cases/` by
`model/gen_cases.py`, `doc/placed.png` and `doc/routed.png` by
`make pictures`, and `runs/signoff.csv` by `make signoff
SIGNOFF_FLAGS=--record`.

## Hand-off

`make signoff` leaves the hand-off views in `build/kediri_doa/`: the routed
database and DEF, the GDS, the netlist, SPEF and Liberty for the slow,
typical and fast corners, the abstract LEF and the SDC (`layout/final.*` and
`layout/views/`), and the full-load, quarter-rate and idle power reports
(`power/`). `doc/interface.rst` is the integration reference.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `kediri_doa` |
| `tb/` | self-checking testbench |
| `tests/` | generated cases and the testbenches of the project's own checks |
| `model/` | bit-exact model, floating reference and case generator |
| `constraints/` | SDC for the func, shift and mbist modes |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the flow's utilities |
| `tools/` | everything that names a tool of the flow |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table, layout pictures |
| `runs/` | run table and records |
