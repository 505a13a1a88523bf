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
measured, with the run and commit that measured it. The design is **not
signed off**: the first whole sign-off run (`signoff-1`, commit 5d9fe9f)
passed 26 checks, failed the static IR drop and left the throughput goal
open. Every open item stands in `signoff/pending`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| clk_dsp | 666.7 ps at SS, 5% OCV | setup slack +16.3 ps at SS | `signoff-1`, 5d9fe9f |
| Hold | SS and FF, 8 ps uncertainty | +9.6 ps at FF, +25.8 ps at SS | `signoff-1`, 5d9fe9f |
| Scan shift mode | 200 MHz | setup +598 ps, hold +9.6 ps | `signoff-1`, 5d9fe9f |
| pclk | 10 ns, asynchronous | met, 117 crossings with listed schemes | `signoff-1`, 5d9fe9f |
| Throughput | one block pair every 64 cycles | 128 cycles at `LANES = 1` (open) | `signoff-1`, bench `test=workload` |
| Size | about 85,000 placed cells | 84,768 synthesized, 94,243 placed | `signoff-1`, 5d9fe9f |
| SLVT share | at most 35% | 11.0% placed | `place-2`, b719e1b |
| RVT after recovery | at least 30% | not run yet | |
| Static IR drop | at most 3% per rail | 4.37% VDD, 4.25% VSS (estimate, open) | `signoff-1`, 5d9fe9f |
| Starting utilization | 62% | 61.7% of the L core | `place-2`, b719e1b |
| Outline | L, 1.6:1, notch 40% x 50% | 245.43 x 153.36 um, ratio 1.600 | floorplan check |
| Scan | full scan, eight chains | 8 chains of 2,877 to 3,017 flip-flops, all shift | `make scan-check` |
| Power | (estimate) | 152.4 mW, 136.7 mW of it macros | `signoff-1`, 5d9fe9f |
| DRC, LVS, routing | clean | 0 violations, LVS 7 of 7 | `signoff-1`, 5d9fe9f |

The slice is built at one lane. Two lanes synthesize to 126,128 cells,
beyond the size that the sign-off command fits on this machine, so the
throughput target is missed by a factor of two (Specification, section
1.1). The design is flat, so its own timing is its flat timing. Power and
IR figures rest on the SRAM estimates of the requirements and on the
macros' typical-only views, so they are estimates. Note that the sign-off
limits plan 170,000 cells for the slice, where the requirements name
about 85,000 placed cells.

The RTL is frozen at commit 5d9fe9f, with the outline of the
Specification, section 7 (die corners (0, 0), (245.430, 0),
(245.430, 76.680), (147.258, 76.680), (147.258, 153.360), (0, 153.360)
in um). Later RTL changes need a reason from a report, a review or a
failing test.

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
| `doc/` | Specification, interface, design review |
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
minutes). Single stages: `make synth`, `make floorplan`, `make place`,
`make cts`, `make route`, `make finish`, `make timing`,
`make check-floorplan`, `make clock-skew`, `make picture`.
`python3 tests/run_bench.py` runs the testbench outside sign-off (add
`--lanes 2` for the two-lane slice).
