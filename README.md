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

The routed layout (245.43 x 153.36 um, macros in light green, the notch
of the front end in the northeast).

## Targets and results

The table below holds each target of the requirements against what was
measured, with the run that measured it. The design is **not signed off**:
the last whole sign-off run (`signoff-4`, commit e38ca2b) ends in SIGNOFF
OPEN, with 27 checks passed and the throughput goal open. Every open item
stands in `signoff/pending`, each with its figure and cause.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_dsp | 666.7 ps at SS, 5% OCV | setup slack +14.7 ps at SS | `signoff-4` |
| Hold | SS and FF, 8 ps uncertainty | +8.6 ps at FF, +24.8 ps at SS | `signoff-4` |
| Scan shift mode | 200 MHz | setup +593 ps, hold +8.6 ps | `signoff-4` |
| pclk | 10 ns, asynchronous | met, 117 crossings with listed schemes | `signoff-4` |
| Port budgets | 233 ps in, 300 ps out, 5 ns APB | met, port register skew 16.2 ps | `signoff-4` |
| Throughput | one block pair every 64 cycles | 128 cycles at `LANES = 1` (open) | `signoff-4`, bench `test=workload` |
| Size | about 85,000 placed cells | 89,483 synthesized, 99,351 placed | `signoff-4`, `make vt-mix` |
| SLVT share | at most 35% | 13.0% of placed cells (fill and taps left out) | `make vt-mix` on `signoff-4`'s layout |
| RVT after recovery | at least 30% | 66.1% before any recovery; recovery not run yet | `make vt-mix` |
| Static IR drop | at most 3% per rail | 1.70% VDD, 2.03% VSS at the bump pads (estimate) | `signoff-4` |
| Starting utilization | 62% | 64.8% of the frozen L core (open), 61.7% at freeze | `route-4`, `place-2` |
| Outline | L, 1.6:1, notch 40% x 50% | 245.43 x 153.36 um, ratio 1.600 | `make check-floorplan` |
| Scan | full scan, eight chains | 8 chains of 3,044 to 3,183 flip-flops, all shift | `make scan-check` |
| clk_dsp tree | (own report) | skew 34.4 ps SS, 25.5 ps FF; insertion 291 ps SS, 172 ps FF | `make clock-skew` |
| Power | (estimate) | 153.1 mW, 136.7 mW of it macros | `signoff-4` |
| DRC, LVS, routing | clean | 0 violations, LVS 7 of 7, 0 router markers in sign-off | `signoff-4` |
| Coverage, mutants | 90% lines and branches | 99.4% lines, 98.0% branches; 29 of 30 and 18 of 20 mutants caught | `signoff-4`; mutants on c2f217d |

The slice is built at one lane. Two lanes synthesize to 126,128 cells,
beyond the size that the sign-off command fits on this machine, so the
throughput target is missed by a factor of two (Specification, section
1.1). The design is flat, so its own timing is its flat timing, and the
static IR drop is its own, to which the chip's package and bump drop add.
Power and IR figures rest on the SRAM estimates of the requirements and on
the macros' typical-only views, so they are estimates. Note that the
sign-off limits plan 170,000 cells for the slice, where the requirements
name about 85,000 placed cells.

The router's own report holds 76 markers where the field pins touch the
notch's inner edge, which the router reads as an obstruction. Sign-off's
routing check passes the same layout, and the markers stand in the pending
list.

The RTL is frozen at commit 5d9fe9f, with the outline of the
Specification, section 7 (die corners (0, 0), (245.430, 0),
(245.430, 76.680), (147.258, 76.680), (147.258, 153.360), (0, 153.360)
in um). Later RTL changes need a reason from a report, a review or a
failing test. The changes made since, for the review items R16 to R21 and
for the elaboration of the error delay's tables, are listed in the
Specification, section 7, and raised the start utilization to 64.8%.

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
lock,design,bench,goals,coverage`, the mutants, the flow through placement
with the floorplan check and `signoff run --early` on the placed DEF, the
flow through detailed routing with its route check, and the equivalence
proof, four-state reset and scan shift checks of the routed netlist, and
ends with a line that counts the steps passed and failed. A clean run took
about 15 minutes on this machine. `make signoff` rebuilds the layout to
GDS, runs the own checks and the whole sign-off command (about 25
minutes). The own checks cover what the command does not measure: the
floorplan and scan targets (`make check-floorplan`), skew and insertion
delay of clk_dsp (`make clock-skew`), the Vt mix (`make vt-mix`), the feed
points against the layout's straps (`make check-sources`), and the scan
shift, four-state reset and equivalence checks of the routed netlist
(`make netlist-checks`). A miss of an own check stands in the pending list
under a key without a colon. Single stages: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make finish`, `make timing`,
`make picture`. `make handoff` writes the views for chip integration (GDS,
LEF, SS and FF Liberty, netlist, SPEF, SDC and the Vt mix) into
`build/views`, as the integration notes describe.
`python3 tests/run_bench.py` runs the testbench outside sign-off (add
`--lanes 2` for the two-lane slice).
