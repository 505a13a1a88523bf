# Bannerfish-TSSB receiver slice

`tssb_slice` equalizes the two sidebands of one twin-single-sideband
wavelength of a metro direct-detection receiver. It transforms 64-sample
overlap-save blocks of both 16QAM sidebands, removes chromatic dispersion,
cancels image crosstalk and mutual beat with adaptive coefficients per bin
(block LMS with a six-block loop), and returns equalized symbols at one
sample per symbol. The slice is hardened flat in ASAP7 for 1.5 GHz at the
SS corner, with 14 SRAM macros, on an L-shaped outline whose northeast
notch holds the field reconstruction front end. The released configuration
has two datapath lanes, one for each sideband.

![Routed layout](doc/images/routed.png)

The routed two-lane layout, 276.48 x 172.80 um, with macros in light green.

## Targets and results

The table below holds each target of the requirements against the routed
two-lane slice. Runs `signoff-9` and `leakage-9` are the release run's
whole sign-offs of the routed slice and of the recovered database, given in
full in its record. Leakage and IR drop rest on the SRAM estimates of the
requirements, so they are estimates.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| clk_dsp setup | 666.7 ps at SS, 5% OCV | +11.2 ps, +10.7 ps after recovery | `signoff-9`, `leakage-9` | e9babe9 |
| Hold | 8 ps uncertainty, SS and FF | +6.7 ps at FF in both modes, also after recovery | `signoff-9`, `leakage-9` | e9babe9 |
| pclk | 100 MHz, asynchronous | met, 8 of 8 crossings | `signoff-9` | e9babe9 |
| Port budgets | 233 ps in, 300 ps out, 5 ns APB | met | `signoff-9` | e9babe9 |
| Scan shift mode | 200 MHz | setup +591.3 ps at SS | `signoff-9` | e9babe9 |
| Scan | full scan, eight chains | 8 chains of 3,612 to 3,752 flip-flops shift | `signoff-9` (own check) | e9babe9 |
| Throughput | one block pair every 64 cycles | 64 cycles | `signoff-9` | e9babe9 |
| Size | about 85,000 placed cells | 108,843 synthesized, 118,309 placed | `route-lanes2-2` | 7a3bad5 |
| SLVT share | at most 35% | 22.2%, 10.8% after recovery | `leakage-lanes2-1` | 7a3bad5 |
| RVT after recovery | at least 30%, no new violation | 68.2% (48.5% before), TNS 0 | `leakage-lanes2-1` | 7a3bad5 |
| TT leakage | before and after recovery | 2.134 mW to 2.013 mW | `signoff-9`, `leakage-9` | e9babe9 |
| Static IR drop | at most 3% per rail | 1.12% VDD, 1.18% VSS | `signoff-9`, `leakage-9` | e9babe9 |
| Starting utilization | 62% | 61.8% of the L core | `signoff-9` (own check) | e9babe9 |
| Outline | L, 1.6:1, notch 40% x 50% | ratio 1.600, 47,775.7 um2 | `signoff-9` | e9babe9 |
| DRC, LVS, routing | clean | 0 violations, LVS 7 of 7 | `signoff-9`, `leakage-9` | e9babe9 |

## Releases

The table below names each release by its commits and runs.

| Release | Configuration | Design commit | Record commit | Runs | Verdict |
|---|---|---|---|---|---|
| 1.0 | one lane (`LANES = 1`) | 9cc8cdb | 5e382d7 | `signoff-7`, `leakage-7`, `leakage-7b` | Routed slice SIGNOFF OPEN (throughput); recovered database SIGNOFF FAIL on the frozen clock tree, which passes with clock buffer Vt swaps allowed (1e89848) |
| 2.0 | two lanes (`LANES = 2`) | e9babe9 | 4c17e67 | `signoff-9`, `leakage-9`, `handoff-9` | SIGNOFF PASS for the routed slice and the recovered database, own checks passed |
| 2.1 | two lanes with the error power monitor as an ECO on 2.0's recovered database | afcf018 | not released | `monitor-eco-5`, `monitor-signoff-2` | In progress: SIGNOFF FAIL of the ECO with 27 checks passed and slack failed (setup -6.2 ps on 9 old endpoints); see open items |

Release 2.0 is signed off
([record](runs/2026-12-24-release-2.0.rst)), and release 1.0 is kept as a
variant ([record](runs/2026-12-23-release-1.0.rst)). The views and what the
chip must allow for are given in the [integration notes](doc/integration.rst).

## Tools

The flow needs the synthesis, layout, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), as
well as OpenROAD, KLayout, Verilator, Python 3.11 and the installed
`signoff` command, which is the project's sign-off. The ASAP7 platform is
read from `$FLOW_HOME`.

## Building and signing off

The table below lists the main make targets. Every target takes `LANES=1`
for the one-lane variant, which builds in folders of its own and signs
off as `tssb_slice-lanes1`.

| Command | Result |
|---|---|
| `make ci` | The CI steps, which `.ci/run` calls: model and vector checks, `signoff run --only lock,design,bench,coverage`, mutants, the flow through placement with the floorplan check and `signoff run --early`, the flow through detailed routing, and the equivalence, reset and scan checks of the routed netlist |
| `make signoff SIGNOFF_JOBS=3` | Layout to GDS, own checks and whole sign-off of the routed slice, then the leakage recovery ECO with its own checks and sign-off, then release 2.1's monitor ECO with its own checks, sign-off and views (`SIGNOFF_RELEASE=--release` for the release bars on every level) |
| `make handoff` | Views for chip integration in `build/views` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Single stages of the flow, the last being leakage recovery |
| `make timing`, `picture`, `unit-tests` | Timing reports, the layout picture, the unit benches |
| `make check-floorplan`, `clock-skew`, `vt-mix`, `check-sources`, `netlist-checks` | Own checks of what the sign-off command does not measure |
| `make monitor-layout`, `monitor-picture`, `monitor-signoff`, `monitor-views` | Release 2.1's patched copy, its synthesis, the monitor ECO's layout stages on the recovered database, its picture, its sign-off from the copy (`MONITOR_ONLY=` for some checks), and its views compared with release 2.0's |
| `make monitor-checks` | Own checks of the monitor ECO's final database against the patched copy, each timed: equivalence, scan shift, four-state reset, clock skew, clock arrival against the recovered database, floorplan, Vt mix and leakage |
| `python3 tests/run_bench.py` | Testbench outside sign-off (`--lanes 1` for one lane) |

The whole sign-offs of `make signoff` run in series, because one of them
takes up to 30.7 GB at `-j 3` (run `monitor-signoff-2`). The release run
of release 2.0 took 176 minutes against the 5 hours of the Specification,
section 9, which plans release 2.1's at about 280 minutes from its measured
steps. A CI run, which also runs the patched copy's bench, took 1,563 s
alone (run `ci-2c58d35`). `SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`, which the record check of a later run compares. A
miss of an own check stands in `signoff/pending` under a key without a
colon. Every run is listed in `runs/runs.csv`.

## Open items

- Release 2.1 is not signed off. Its decision-error power monitor is a
  patch in `eco/` (RTL, model, bench and vectors), which `make monitor-src`
  applies to a copy of the frozen sources; the copy's bench passes at both
  lane counts. The ECO's stages (`make monitor-layout`, about 3 minutes at
  8 threads) add 2,512 cells, 364 of them flip-flops, and move no old cell
  (run `monitor-eco-5`, [record](runs/2026-12-25-monitor-signoff.rst));
  the picture is `doc/images/monitor.png`, with the new cells in red. Its
  whole sign-off fails on setup: 9 old endpoints beside the monitor miss
  by up to 6.2 ps, as the new wires load the old nets and clocks near them,
  and old cells may not change (run `monitor-signoff-2`). The own clock
  arrival check fails too: the port registers' clock moves by 3.6 ps
  against 3.3 ps, and 1,319 old sinks move by more (run `monitor-checks-7`).
  Against the clock port, `dm_upper_valid` misses its 300 ps output budget
  by 7.0 ps in release 2.1's views (run `monitor-views-2`). Every other
  check of its whole sign-off passes, the leakage goal among them
  (2.0005 mW against 2.027 mW).
- The one-lane variant is not released. It takes 128 cycles a block pair,
  starts placement at 59.3% of its frozen core and keeps macros up to
  31.5 um from a VDD pad, as `signoff/pending` lists.
- The IR figures hold only at the bump offset of the Specification,
  section 7, and the chip's grid, bumps and package may add at most 1.88%
  on VDD and 1.82% on VSS.
- The recovered database of release 2.0 was not run with
  `signoff run --release`.
