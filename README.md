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
that measured it. The design is **not signed off**. The last whole
sign-off run, `make signoff` on a clean checkout of commit 94360e9
(`signoff-5`), ends in SIGNOFF FAIL: 25 checks pass, the throughput goal is
open, and the rtl and routing checks fail. The rtl check could not pair 64
registers of the error transform's first butterfly with the RTL, because
synthesis and the check named the transform's input register differently.
That register now has a name of its own, and the rtl check passes on a
layout of the fix, also after leakage recovery (runs `rtl-names-1` and
`rtl-names-2`), but the whole run was not repeated. The routing check
found a V6 cut spacing and an M4 spacing, which stand in the open items
too. The leakage
recovery's own whole run did not end (`leakage-2`). The release sign-off
record in `runs/` gives the runs. Every open item stands in
`signoff/pending`, each with its figure and cause.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_dsp | 666.7 ps at SS, 5% OCV | setup slack +12.7 ps at SS | `signoff-5` |
| Hold | SS and FF, 8 ps uncertainty | +8.4 ps at FF, +30.4 ps at SS | `signoff-5` |
| Scan shift mode | 200 MHz | setup +596 ps, hold +8.4 ps | `signoff-5` |
| pclk | 10 ns, asynchronous | met, 117 crossings with listed schemes | `signoff-5` |
| Port budgets | 233 ps in, 300 ps out, 5 ns APB | met, port register skew 13.6 ps | `signoff-5` |
| Throughput | one block pair every 64 cycles | 128 cycles at `LANES = 1` (open); 64 at `LANES = 2`, not released | `signoff-5`; `signoff-lanes2-c` |
| Size | about 85,000 placed cells | 70,434 synthesized, 76,202 placed (fill, tap and decap left out) | `signoff-5` |
| SLVT share | at most 35% | 18.5% placed, 12.2% after leakage recovery | `make leakage` (`leakage-2`) |
| RVT after recovery | at least 30% | 71.8% after recovery (11,127 cells swapped), 57.2% before | `leakage-2` |
| TT leakage | (report) | logic cells 222.7 to 165.9 uW (Liberty sum) | `leakage-2` |
| Static IR drop | at most 3% per rail | 1.69% VDD, 1.70% VSS at the bump pads (estimate) | `signoff-5` |
| Starting utilization | 62% | 59.3% of the frozen L core (open), 61.7% at freeze | `signoff-5`, `place-2` |
| Outline | L, 1.6:1, notch 40% x 50% | 245.43 x 153.36 um, ratio 1.600; die-area goal met (37,639 um2) | `signoff-5` |
| Scan | full scan, eight chains | 8 chains of 3,000 to 3,141 flip-flops, all shift | `make scan-check` in `signoff-5` |
| clk_dsp tree | (own report) | register skew 21.3 ps at SS and FF; insertion 287 ps SS, 170 ps FF; macros clocked up to 67 ps early on purpose | `make clock-skew` in `signoff-5` |
| Hold buffers | (own report) | 539, and 2 of 1,618 macro inputs driven by one (5,027 and 209 before the clock work) | `make hold-buffers` on `signoff-5` |
| Power | (estimate) | 151.5 mW, 136.7 mW of it macros | `signoff-5` |
| DRC, LVS | clean | 0 DRC violations, LVS 7 of 7 | `signoff-5` |
| Routing | clean | 2 violations in sign-off (a V6 cut spacing and an M4 spacing), 1 in the router's own report (open) | `signoff-5` |
| Coverage, mutants | 90% lines and branches | 99.4% lines, 98.1% branches; 29 of 30 and 18 of 20 mutants caught | `signoff-5` |

The released slice has one lane, which processes one block pair every 128
cycles, so the throughput target is missed by a factor of two
(Specification, section 1.1). The two-lane slice meets it. After the cell
work of the Specification, section 7, it synthesizes to 108,843 cells,
which the sign-off command fits on this machine, and its whole run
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
failing test. The changes made since, for the review items R16 to R21, for
the elaboration of the error delay's tables and for the cell count of the
two-lane slice, are listed in the Specification, section 7. They took the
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
about 13 minutes on this machine. `make signoff` rebuilds the layout to
GDS, runs the own checks and the whole sign-off command, and then the
leakage recovery ECO with its own sign-off configuration
(`signoff/tssb_slice_leakage.toml`); at `SIGNOFF_JOBS=4` the first of the
two took 46 minutes. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`. The own checks cover what the command does not measure: the
floorplan and scan targets (`make check-floorplan`), skew and insertion
delay of clk_dsp (`make clock-skew`), the Vt mix (`make vt-mix`), the feed
points against the layout's straps (`make check-sources`), and the scan
shift, four-state reset and equivalence checks of the routed netlist
(`make netlist-checks`). A miss of an own check stands in the pending list
under a key without a colon. Single stages: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make finish`, `make timing`,
`make picture`, `make leakage` (the ECO, its Vt mix and TT leakage before
and after), `make hold-buffers`. `make handoff` writes the views for chip
integration (GDS, LEF, SS and FF Liberty, netlist, SPEF, an SDC of each
mode and corner and the Vt mix) from the database after leakage recovery
into `build/views`, as the integration notes describe; `make views` writes
them from a routed database already in `build/flow`, and
`VIEW_RUN='run NAME'` names its run in the SDCs. Every target takes `LANES=2` for the two-lane
slice, which builds in folders of its own. `python3 tests/run_bench.py`
runs the testbench outside sign-off (add `--lanes 2` for the two-lane
slice).
