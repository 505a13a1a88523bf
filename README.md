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

![Placed layout](doc/images/placed.png)

The placed layout of run `place-2` (245.43 x 153.36 um, macros in green,
notch in the northeast).

## Targets and results

The table below holds each target of the requirements against what was
measured, with the run and commit that measured it. The design is not
signed off yet: the routed layout and the whole sign-off run are still to
come, and the open items stand in `signoff/pending`.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| clk_dsp | 666.7 ps at SS, 5% OCV | placed WNS +16.4 ps, TNS 0 (ideal clocks) | `place-2`, b719e1b |
| pclk | 10 ns, asynchronous | met at placement, crossings bounded | `place-2`, b719e1b |
| Throughput | one block pair every 64 cycles | 128 cycles at `LANES = 1` (open) | bench `test=workload` |
| Size | about 85,000 placed cells | 88,151 placed at `LANES = 1` | `place-2`, b719e1b |
| SLVT share | at most 35% | 11.0% placed | `place-2`, b719e1b |
| RVT after recovery | at least 30% | not run yet | |
| Starting utilization | 62% | 61.7% of the L core | `place-2`, b719e1b |
| Outline | L, 1.6:1, notch 40% x 50% | 245.43 x 153.36 um, ratio 1.600 | floorplan check |
| Scan | full scan, eight chains | 8 chains of 2,877 to 3,018 flip-flops | `place-2`, b719e1b |
| Static IR drop | at most 3% per rail | not run yet | |
| Hold | 8 ps uncertainty, SS and FF | not run yet (needs the clock tree) | |

The slice is built at one lane. Two lanes synthesize to 126,128 cells,
beyond the size that the sign-off command fits on this machine, so the
throughput target is missed by a factor of two (Specification, section
1.1). The design is flat, so its own timing is its flat timing.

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
lock,design,bench,goals`, the mutants, the flow through placement with the
floorplan check and `signoff run --early` on the placed DEF, and the
equivalence, reset and scan checks, and ends with a line that counts the
steps passed and failed. Single stages: `make synth`, `make floorplan`,
`make place`, `make timing`, `make check-floorplan`, `make picture`.
`python3 tests/run_bench.py` runs the testbench outside sign-off (add
`--lanes 2` for the two-lane slice).
