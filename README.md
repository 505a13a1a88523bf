# Bannerfish-TSSB receiver slice

`tssb_slice` equalizes the two sidebands of one twin-single-sideband
wavelength of a metro direct-detection receiver. It takes 64-sample
overlap-save blocks of both 16QAM sidebands, transforms them, removes
chromatic dispersion with a fixed coefficient per bin, cancels image
crosstalk and mutual beat with adaptive coefficients per bin (block LMS
with a six-block loop), and returns equalized symbols at one sample per
symbol. It is hardened flat in ASAP7 for 1.5 GHz at the SS corner, with
14 SRAM macros, on an L-shaped outline that leaves the northeast corner to
the field reconstruction front end. The released configuration has two
datapath lanes, one for each sideband.

![Routed layout](doc/images/routed.png)

The routed two-lane layout (276.48 x 172.80 um, macros in light green, the
notch of the front end in the northeast).

## Releases

The table below names each release by its commits and runs.

| Release | Configuration | Design commit | Record commit | Runs | Verdict |
|---|---|---|---|---|---|
| 1.0 | one lane (`LANES = 1`) | 9cc8cdb | 5e382d7 | `signoff-7`, `leakage-7`, `leakage-7b` | Routed slice SIGNOFF OPEN (27 passed, throughput open); recovered database SIGNOFF FAIL on the frozen clock tree alone, which passes once clock buffer Vt swaps are allowed (1e89848, `leakage-7b`) |
| 2.0 | two lanes (`LANES = 2`) | e9babe9 | 4c17e67 | `signoff-9`, `leakage-9`, `handoff-9` (release run, `make signoff SIGNOFF_JOBS=3 SIGNOFF_RECORD=--record` and `make handoff` on a clean clone) | Routed slice SIGNOFF PASS (28 passed); recovered database SIGNOFF PASS (29 passed); own checks passed |

Release 2.0 is signed off: both whole sign-offs of its release run ended
SIGNOFF PASS, and the own checks passed (release 2.0 record in
`runs/2026-12-24-release-2.0.rst`). The release run took 176 minutes at
`-j 3`, alone on the machine, against a budget of 5 hours. A later whole
run of the routed slice with `signoff run --release` and without
`--record` also ended SIGNOFF PASS, its record check passing against the
committed rows (run `signoff-9-release`); the recovered database was not
run with `--release`.

## Targets and results

The table below holds each target of the requirements against what was
measured on the two-lane slice, with the run that measured it. Runs
`signoff-9` and `leakage-9` are the release run's whole sign-offs of the
routed two-lane slice and of the recovered database (commit e9babe9, `-j
3`). They rebuilt the same layout as before (the delivered netlist, SPEF and
LEF equal those of the earlier build byte for byte) and gave the same
figures as the whole runs `signoff-8` and `leakage-lanes2-2` of commit
7a3bad5. The leakage
recovery ECO ran on the same routed database (run `leakage-lanes2-1`, and
again in the release run).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_dsp | 666.7 ps at SS, 5% OCV | setup slack +11.2 ps at SS; +10.7 ps after recovery | `signoff-9`, `leakage-9` |
| Hold | SS and FF, 8 ps uncertainty | +6.7 ps at FF (both modes), +26.0 ps at SS; +6.7 ps at FF and +13.6 ps at SS in shift after recovery | `signoff-9`, `leakage-9` |
| Scan shift mode | 200 MHz | setup +591 ps, hold +6.7 ps at FF | `signoff-9` |
| pclk | 10 ns, asynchronous | met, crossings 8 of 8 with listed schemes | `signoff-9` |
| Port budgets | 233 ps in, 300 ps out, 5 ns APB | met; port register skew 14.1 ps at SS; `dm_upper_valid` keeps 6.7 ps of its budget against the clock port | `signoff-9`, `handoff-lanes2-1` |
| Throughput | one block pair every 64 cycles | 64 cycles | `signoff-9` |
| Size | about 85,000 placed cells | 108,843 synthesized, 118,309 placed (fill, tap and decap left out); the estimate was corrected from this measurement, and the design was neither reduced nor padded | `signoff-9`, `route-lanes2-2` |
| SLVT share | at most 35% | 22.2% routed, 10.8% after recovery | `leakage-lanes2-1` |
| RVT after recovery | at least 30% | 68.2% after recovery, 48.5% before (26,300 cells swapped) | `leakage-lanes2-1` |
| TT leakage | report before and after | logic cells 422.5 to 264.9 uW (Liberty sum); sign-off leakage 2.134 to 2.013 mW, macros included (estimate), goal 2.068 mW | `leakage-lanes2-1`, `lanes2-ir-1`, `leakage-9` |
| Static IR drop | at most 3% per rail | 1.12% VDD, 1.18% VSS at the bump pads, also after recovery (estimate) | `signoff-9`, `leakage-9` |
| Starting utilization | 62% | 61.8% of the L core | `route-lanes2-2` |
| Outline | L, 1.6:1, notch 40% x 50% | 276.48 x 172.80 um, ratio 1.600; die-area goal met (47,776 um2) | `signoff-9` |
| Scan | full scan, eight chains | 8 chains of 3,612 to 3,753 flip-flops, all shift, also after recovery | `make scan-check` on `route-lanes2-2` and the recovered netlist |
| clk_dsp tree | (own report) | register skew 24.3 ps SS, 20.4 ps FF; insertion 304.1 ps SS, 180.3 ps FF (mean) | `make clock-skew` on `route-lanes2-2` |
| Power | (estimate) | 150.4 mW on the workload | `signoff-9` |
| DRC, LVS | clean | 0 DRC violations, LVS 7 of 7, also after recovery | `signoff-9`, `leakage-9` |
| Routing | clean | 0 violations in sign-off and in the router's report | `signoff-9`, `route-lanes2-2` |
| Register comparison | netlist against RTL | rtl 7 of 7, equivalence proof passes, also on the recovered netlist | `signoff-9`, `leakage-lanes2-1` |
| Coverage, mutants | 90% lines and branches | 99.4% lines, 97.8% branches; 30 of 30 and 17 of 20 mutants caught | `signoff-9` |

The table below compares the routed two-lane database before and after
leakage recovery (run `leakage-lanes2-1`). Vt shares count the 118,309
logic cells and the 29,036 flip-flops. TT leakage is the sum of the cells'
Liberty leakage. The slack figures are the ECO's own timing on the route's
extracted parasitics, in which TNS is 0 in every mode and corner.

| Figure | Before | After |
|---|---|---|
| RVT / LVT / SLVT, all cells | 48.5% / 29.3% / 22.2% | 68.2% / 20.9% / 10.8% |
| RVT / LVT / SLVT, flip-flops | 86.9% / 9.9% / 3.2% | 88.2% / 8.9% / 2.9% |
| TT leakage, logic cells (Liberty sum) | 0.422 mW | 0.265 mW |
| Setup WNS, functional, SS | +4.4 ps | +5.5 ps |
| Hold WNS, functional, SS / FF | +25.1 / +10.1 ps | +24.6 / +10.1 ps |
| Hold WNS, scan shift, SS / FF | +24.7 / +10.1 ps | +14.8 / +10.1 ps |

The two-lane slice is signed off as release 2.0 (runs `signoff-9` and
`leakage-9`). The frozen check of the recovered database passed (no cell
added, removed or moved, no net rerouted), and so did its goals, leakage
included. The one-lane variant is not released.

The one-lane variant keeps the release 1.0 figures (commit 9cc8cdb, runs
`signoff-7` and `leakage-7`): 128 cycles a block pair, setup +12.4 ps and
hold +6.6 ps, IR 1.74% VDD and 1.70% VSS, 70,434 synthesized and 76,691
placed cells, RVT 57.6 to 72.0% and SLVT 17.9 to 8.6% by recovery. Its
throughput and the utilization of its frozen L core (59.3% at the start of
placement) stand in the open items for that variant.

The design is flat, so its own timing is its flat timing, and the static IR
drop is its own, to which the chip's package and bump drop add, so these
may take at most 1.88% on VDD and 1.82% on VSS. The IR figures hold for the
bump offset of the Specification, section 7, at which every slice must be
placed. Power and IR figures rest on the SRAM estimates of the requirements
and on the macros' typical-only views, so they are estimates. Note that the
sign-off limits plan 170,000 cells for the slice, where the requirements
name about 85,000 placed cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the four SRAM macros |
| `model/` | Bit-exact Python reference model |
| `tb/` | Self-checking testbench of the slice |
| `tests/` | Vectors from the model (`tests/cases/`), unit and integration benches |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, grid, placement and later stages (OpenROAD Tcl) |
| `tools/` | Make include, synthesis script and notes on the tools ([tools/README.rst](tools/README.rst)) |
| `checks/` | Own checks: floorplan targets, CI steps |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Runs table (`runs.csv`) and a record of each run that decided something |

## Building and testing

The tools needed are the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout,
Verilator, Python 3.11, and the installed `signoff` command, which is the
project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's checks, the vector check, `signoff run --only
lock,design,bench,coverage` at `-j 4`, the mutants at `-j 8`, the flow of
the two-lane slice through placement with the floorplan check and `signoff
run --early` on the placed DEF, the flow through detailed routing with its
route check, and the equivalence proof, four-state reset and scan shift
checks of the routed netlist, all at `THREADS=8`, and ends with a line that
counts the steps passed and failed. A clean run of commit ecf5d74 with an
empty HOME took 21.1 minutes (1,265 s) alone on this machine: bench 227 s,
mutants 349 s, layout 291 s, route 318 s, the rest under 1 minute.

`make signoff SIGNOFF_JOBS=3` rebuilds the layout to GDS, runs the own
checks and the whole sign-off command, and then the leakage recovery ECO
(`make eco`, in `build/eco`), the own netlist checks of the recovered
netlist and the ECO's own sign-off configuration
(`signoff/tssb_slice_leakage.toml`). In the release run of release
2.0 (runs `signoff-9` and `leakage-9`, `-j 3`, alone on the machine), the
whole `make signoff` took 176 minutes: layout 6, the routed slice's
sign-off 76, the ECO 4 and the recovered database's sign-off 87. One
two-lane whole run peaked at 26.9 GB at `-j 3` (run `signoff-8`), so the
two run in series. The release budget is in the Specification, section 9. At one lane, the release 1.0 run took 93 minutes
at `SIGNOFF_JOBS=4`, 44 of them for the routed slice's sign-off.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, which the record check
compares. The own checks cover what the command does not measure: the
floorplan and scan targets, with every macro within 25 um of a pad of each
rail (`make check-floorplan`), skew and insertion delay of clk_dsp (`make
clock-skew`), the Vt mix (`make vt-mix`, and the shares after recovery in
`make eco`), the feed points against the layout's straps (`make
check-sources`), and the scan shift, four-state reset and equivalence
checks of the routed netlist (`make netlist-checks`). A miss of an own
check stands in the pending list under a key without a colon.

Single stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make timing`, `make picture`, `make eco` (the
ECO, its Vt mix and TT leakage before and after, and its timing in both
modes), `make hold-buffers`, `make unit-tests` (the unit benches under
`tests/units`). `make handoff` writes the views for chip integration (GDS,
LEF, SS and FF Liberty, netlist, SPEF, an SDC of each mode and corner, and
the Vt mix) from the recovered database into `build/views`, and checks the
SDCs and the abstract, as the integration notes describe. Every target
takes `LANES=1` for the one-lane variant, which builds in folders of its own
(`build/flow_lanes1`, `build/eco_lanes1`) and signs off as
`tssb_slice-lanes1`. `python3 tests/run_bench.py` runs the testbench
outside sign-off (add `--lanes 1` for the one-lane variant).
