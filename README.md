# Bannerfish-TSSB receiver slice

`tssb_slice` equalizes the two sidebands of one twin-single-sideband
wavelength of a metro direct-detection receiver. It takes 64-sample
overlap-save blocks of both 16QAM sidebands, transforms them, removes
chromatic dispersion with a fixed coefficient per bin, cancels image
crosstalk and mutual beat with adaptive coefficients per bin (block LMS
with a six-block loop), and returns equalized symbols at one sample per
symbol. It is hardened flat in ASAP7 for 1.5 GHz at the SS corner, with
14 SRAM macros, on an L-shaped outline that leaves the northeast corner to
the field reconstruction front end.

![Routed layout](doc/images/routed.png)

The routed one-lane layout (245.43 x 153.36 um, macros in light green, the
notch of the front end in the northeast).

## Targets and results

The table below holds each target of the requirements against what was
measured on the released configuration, the one-lane slice, with the run
that measured it. Release 1.0 is the tag `v1.0`. Its design, flow and
routed database are those of commit 9cc8cdb, and it adds only the frozen
exception below, the records and the documents. `make signoff` on a clean
checkout of 9cc8cdb (run `signoff-7`) rebuilt the layout to GDS, ran the
own checks and the whole sign-off command, then the leakage recovery ECO,
the own checks of the recovered netlist and the ECO's own sign-off (run
`leakage-7`).

The design is **not signed off**. The routed slice ends in SIGNOFF OPEN:
27 checks pass, and the one failure is the throughput goal, which is
listed as open. The recovered database ends in SIGNOFF FAIL with 27 checks
passed. The one failure is the frozen clock tree, which counted the Vt
swaps of 28 clock buffers that the ECO makes on purpose. The ECO's
configuration now lets clock buffers change their Vt (commit 1e89848), and
the frozen check then passes on the same database (run `leakage-7b`, 24 of
24 items). Every other check of `leakage-7` passed, so only the throughput
goal is open there too, but the whole run was not repeated after the fix.

The open items are the throughput of the one-lane slice (128 cycles a
block pair against 64), the utilization of the frozen L core after the
cell work (59.3% at the start of placement against 60.5% to 63.5%), and
the die area of the two-lane outline, which is not released. Each stands
in `signoff/pending` with its figure and cause. The release record in
`runs/` gives the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_dsp | 666.7 ps at SS, 5% OCV | setup slack +12.4 ps at SS; +12.4 ps after recovery | `signoff-7`, `leakage-7` |
| Hold | SS and FF, 8 ps uncertainty | +6.6 ps at FF, +10.4 ps at SS (both in shift); +5.8 ps at FF, +8.8 ps at SS after recovery | `signoff-7`, `leakage-7` |
| Scan shift mode | 200 MHz | setup +592 ps, hold +6.6 ps at FF | `signoff-7` |
| pclk | 10 ns, asynchronous | met, 117 crossings with listed schemes | `signoff-7` |
| Port budgets | 233 ps in, 300 ps out, 5 ns APB | met, port register skew 12.8 ps at SS | `signoff-7` |
| Throughput | one block pair every 64 cycles | 128 cycles at `LANES = 1` (open); 64 at `LANES = 2`, not released | `signoff-7`; `signoff-lanes2-c` |
| Size | about 85,000 placed cells | 70,434 synthesized, 76,691 placed (fill, tap and decap left out) | `signoff-7` |
| SLVT share | at most 35% | 17.9% routed, 8.6% after recovery | `leakage-7` |
| RVT after recovery | at least 30% | 72.0% after recovery, 57.6% before (13,159 cells swapped) | `leakage-7` |
| TT leakage | report before and after | logic cells 213.3 to 133.5 uW (Liberty sum); sign-off leakage 1.971 to 1.910 mW, macros included (estimate) | `leakage-7` |
| Static IR drop | at most 3% per rail | 1.74% VDD, 1.70% VSS at the bump pads (estimate) | `signoff-7` |
| Starting utilization | 62% | 59.3% of the frozen L core (open), 61.7% at freeze | `signoff-7`, `place-2` |
| Outline | L, 1.6:1, notch 40% x 50% | 245.43 x 153.36 um, ratio 1.600; die-area goal met (37,639 um2) | `signoff-7` |
| Scan | full scan, eight chains | 8 chains of 3,000 to 3,140 flip-flops, all shift, also after recovery | `make scan-check` in `signoff-7`, `leakage-7` |
| clk_dsp tree | (own report) | register skew 25.4 ps SS, 22.9 ps FF; insertion 298 ps SS, 177 ps FF; macros clocked up to 86 ps early on purpose | `make clock-skew` in `signoff-7` |
| Power | (estimate) | 152.4 mW, 136.7 mW of it macros; 152.2 mW after recovery | `signoff-7`, `leakage-7` |
| DRC, LVS | clean | 0 DRC violations, LVS 7 of 7, also after recovery | `signoff-7`, `leakage-7` |
| Routing | clean | 0 violations in sign-off and in the router's report | `signoff-7` |
| Register comparison | netlist against RTL | every register paired; equivalence proof passes, also after recovery | `signoff-7`, `leakage-7` |
| Coverage, mutants | 90% lines and branches | 99.4% lines, 98.1% branches; 29 of 30 and 18 of 20 mutants caught | `signoff-7` |

The table below compares the routed database before and after leakage
recovery, from runs `signoff-7` (before) and `leakage-7` (after) of the
release run. Vt shares count the 76,691 logic cells (fill, tap and decap
cells left out) and the 24,146 flip-flops. TT leakage is given once as the
sum of the cells' Liberty leakage and once as sign-off's figure on the
signed-off netlist and parasitics, which includes the memories' typical
views and is an estimate. TNS is 0 in every mode and corner in both.

| Figure | Before | After |
|---|---|---|
| RVT / LVT / SLVT, all cells | 57.6% / 24.6% / 17.9% | 72.0% / 19.4% / 8.6% |
| RVT / LVT / SLVT, flip-flops | 95.9% / 3.0% / 1.1% | 96.1% / 3.2% / 0.8% |
| TT leakage, logic cells (Liberty sum) | 0.213 mW | 0.133 mW |
| TT leakage, sign-off (estimate) | 1.971 mW | 1.910 mW |
| Power on the workload (estimate) | 152.4 mW | 152.2 mW |
| Setup WNS, functional, SS | +12.4 ps | +12.4 ps |
| Setup WNS, scan shift, SS | +592.3 ps | +592.3 ps |
| Hold WNS, functional, SS / FF | +15.8 / +6.6 ps | +28.1 / +5.8 ps |
| Hold WNS, scan shift, SS / FF | +10.4 / +6.6 ps | +8.8 / +5.8 ps |

Leakage recovery spends the setup margin that the SLVT cells bought. The
ECO judges each swap in both modes against floors of 10 ps of setup and
5 ps of hold in its own timing (Specification, section 8), so sign-off
slack after recovery stays above zero, and the Vt-mix figures above come
from the same routed database before and after. The leakage of the
memories rests on their typical-only views, and is an estimate.

The released slice has one lane, which processes one block pair every 128
cycles, so the throughput target is missed by a factor of two
(Specification, section 1.1), and the chip needs 128 slices in place of 64
(integration notes). The two-lane slice meets it. After the cell work of
the Specification, section 7, it synthesizes to 108,843 cells, which the
sign-off command fits on this machine, and its whole run
(`signoff-lanes2-c`) passed every check that it reached but static IR drop
on VSS, 3.42% at the southeast input spectra macro, 28 um from the nearest
VSS bump pad, and one bench run on a clock gating assertion that has since
been mended. Its floorplan must bring that macro near a pad of each rail
before it can be released. The two-lane capacity record in `runs/` gives
the attempts and their figures. `make ... LANES=2` builds it, and
`signoff run signoff/tssb_slice.toml -D variant=-lanes2 -D
design=build/design-lanes2.json` signs it off.

The design is flat, so its own timing is its flat timing, and the static IR
drop is its own, to which the chip's package and bump drop add. Power and
IR figures rest on the SRAM estimates of the requirements and on the
macros' typical-only views, so they are estimates. Note that the sign-off
limits plan 170,000 cells for the slice, where the requirements name about
85,000 placed cells, and that the die-area goal holds the one-lane outline.

The RTL is frozen at commit 5d9fe9f, with the outline of the
Specification, section 7 (die corners (0, 0), (245.430, 0),
(245.430, 76.680), (147.258, 76.680), (147.258, 153.360), (0, 153.360)
in um). Later RTL changes need a reason from a report, a review or a
failing test. The changes made since are listed in the Specification,
section 7, and the register comparison record in `runs/` gives the last
one, which only names the error transform's input register. They took the
one-lane slice from 84,768 to 70,434 synthesized cells, so placement now
starts at 59.3% of the frozen L core, which stands in the open items.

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
lock,design,bench,coverage`, the mutants, the flow through placement
with the floorplan check and `signoff run --early` on the placed DEF, the
flow through detailed routing with its route check, and the equivalence
proof, four-state reset and scan shift checks of the routed netlist, and
ends with a line that counts the steps passed and failed. A clean run took
about 14 minutes on this machine.

`make signoff` rebuilds the layout to GDS, runs the own checks and the
whole sign-off command, and then the leakage recovery ECO (`make eco`, in
`build/eco`), the own netlist checks of the recovered netlist and the ECO's
own sign-off configuration (`signoff/tssb_slice_leakage.toml`). At
`SIGNOFF_JOBS=4` the release run took 93 minutes, 44 of them for the routed slice's sign-off. `SIGNOFF_RECORD=--record`
renews `runs/signoff.csv`. The own checks cover what the command does not
measure: the floorplan and scan targets (`make check-floorplan`), skew and
insertion delay of clk_dsp (`make clock-skew`), the Vt mix (`make vt-mix`,
and the shares after recovery in `make eco`), the feed points against the
layout's straps (`make check-sources`), and the scan shift, four-state
reset and equivalence checks of the routed netlist (`make
netlist-checks`). A miss of an own check stands in the pending list under
a key without a colon.

Single stages: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make finish`, `make timing`, `make picture`, `make eco` (the
ECO, its Vt mix and TT leakage before and after, and its timing in both
modes), `make hold-buffers`. `make handoff` writes the views for chip
integration (GDS, LEF, SS and FF Liberty, netlist, SPEF, an SDC of each
mode and corner, and the Vt mix) from the recovered database into
`build/views`, and checks the SDCs and the abstract, as the integration
notes describe. Every target takes `LANES=2` for the two-lane slice, which
builds in folders of its own. `python3 tests/run_bench.py` runs the
testbench outside sign-off (add `--lanes 2` for the two-lane slice).
