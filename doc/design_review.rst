.. ======================================================================
.. design_review.rst    Findings of the architecture review
.. ======================================================================

######################################
Design review of the slice
######################################

1 Scope
=======

The architecture was reviewed before any design work, against the
requirements and the plan alone. Each finding below was worked as a concrete
failing case, and the architecture was changed as stated. The last column
names the testbench run (``test=NAME`` of the bench in design.json), the
flow run or the sign-off check that covers the finding. A run that does not
exist yet is marked as planned, with the stage of the work that will make it.

R26 to R30 come from a reading of the two-lane release plan against its
budgets, by one reader given the requirements, the plan and the project.
The two-lane floorplan stands its macro columns on the bump grid, not on
the die edge, and keeps both input buffers in the north leg, so it was
reviewed once more before its whole run, by one reviewer given only the
requirements, the plan and the floorplan. R31 to R35 are that review's
findings.

2 Findings
==========

The table below gives each finding with its severity, fix and coverage.

=====  ==========================================  ========  ============================================  ==============================================
Item   Failing case                                Severity  Fix                                           Covered by
=====  ==========================================  ========  ============================================  ==============================================
R1     After reset the combiner reads unwritten    Serious   Valid tag per sideband on every block,        Bench: every run compares each output beat
       mirror halves, symbols of blocks -3 to -1             cleared by reset and by setting run. Output   and the final coefficients with the model.
       leave, and their errors update the                    beats only for valid blocks. Coefficient      Sign-off gatesim from random starts
       coefficients from power-up contents.                  writes only for blocks valid on both          (run ``signoff-1``: gatesim 20 of 20 passed).
                                                             sidebands (Specification 4.2, 4.3).
R2     Freezing one sideband gated its forward     Serious   Freeze gates only the error transform and     Bench ``test=freeze``.
       and inverse transforms, so the other                  update engine. Writes resume with the first
       sideband used stale spectra and its                   block whose error transform ran whole
       output stopped.                                       (Specification 4.3, 4.4).
R3     ``dm_*`` carried the decision, so           Serious   ``dm_*`` carries y saturated to 10 bits. The  Bench ``test=workload`` compares every beat
       y = (37, -101) left as (32, -96).                     decision only forms the error                 with the model's y.
                                                             (Specification 3.7).
R4     One lane gives 128 cycles per block         Serious   Planned: LANES = 2 signed off. The first      Bench ``test=workload`` prints 128 cycles a
       against the bound of 64.                    (one      synthesis gave 126,128 cells at two           block at one lane, an open item in
                                                   lane)     lanes, beyond what sign-off fits here, so     signoff/pending. Two-lane bench runs outside
                                                             LANES = 1 is built and the miss is listed     sign-off (64 cycles). Runs ``synth-lanes2``
                                                             (Specification 1.1).                          and ``synth-lanes1``.
R5     Word 0 of the dispersion table held D(0)    Minor     The dispersion table takes the mirror         Bench ``test=bins``.
       twice and bin 32 had no entry.                        layout. Word 0 holds bins 0 and 32
                                                             (Specification 5.2).
R6     An extra start on one stream shifted the    Serious   Beat pairs are accepted on both enabled       Bench ``test=framing`` and ``test=reset_dsp``.
       pairing of the sidebands for good.                    sidebands in the same cycle. A lone start,
                                                             an early or missing start drops the block
                                                             pair, counts it, and both framers wait for
                                                             a pair with both starts (Interface 2).
R7     An APB access that met a clk_dsp reset      Serious   The raw clk_dsp reset is synchronized into    Bench ``test=reset_dsp``, ``test=reset_apb``
       hung or returned wrong data.                          pclk. An access during which it is seen ends  and ``test=reset_min``.
                                                             with PSLVERR. clk_dsp accepts a request only
                                                             after seeing it low (Specification 2.2).
R8     Registers behind closed clock gates         Serious   Every clock gate is open while its domain's   Four-state reset simulation ``make reset-check``
       missed the synchronous reset.                         reset is asserted. The minimum reset length   on the RTL and the routed netlist (passes), and
                                                             covers the gate (Specification 2.2).          gatesim of run ``signoff-1`` (20 of 20 passed).
R9     A sideband enabled in mid-stream fed        Serious   Enable and freeze are sampled as block tags.  Bench ``test=enable``.
       unwritten spectra to the other.                       A cross term from an invalid block is zero.
                                                             A new sideband joins at a pair with both
                                                             starts (Specification 4.4).
R10    Toggling freeze while streaming reaches     Serious   As R2.                                        Bench ``test=freeze``.
       the fault of R2.
R11    Seven macros per sideband need 162 um of    Serious   Only the macros that the combiners read       Run ``place-2``: layout picture and the
       row against 144 um of leg.                            every cycle sit where the legs meet. Input    floorplan check in CI, 10 of 10 passed.
                                                             spectra and copy B macros sit with the
                                                             update engines in the southeast
                                                             (Specification 7).
R12    Static IR drop over 3% with one feed        Serious   Feed along the M9 straps under each bump      ir check of run ``route-3`` at the bump pads:
       point a bump.                                         pad. Straps sized from a full-rate power      1.69% VDD and 1.87% VSS (estimates). Run
                                                             estimate (Specification 7).                   ``signoff-1`` read 4.37% and 4.25% on the
                                                                                                           old grid fed over every M9 pin.
R13    The logic budget per stage was              Serious   Every memory output registered. Three or      Run ``place-2``: placed WNS at SS +16.4 ps,
       overstated (550 ps against 490 ps).                   four stages per complex multiplier            TNS 0, ideal clocks.
                                                             (Specification 6).
R14    Macros turned by 90 degrees miss the M5     Serious   Macros keep R0 or MY.                         Floorplan check in CI (run ``place-2``); grid and macros checks
       straps.                                                                                             of run ``signoff-1`` (7 of 7 and 19 of 19 passed).
R15    30% RVT cannot be reached from logic        Minor     The recovery also swaps flip-flops with       ``make vt-mix`` on the layout of run
       alone.                                                slack (Specification 8).                      ``signoff-4``: 66.1% RVT before any recovery,
                                                                                                           since the scan flip-flops map to RVT. The
                                                                                                           report after recovery is planned.
R16    With odd symbols taken as the mean of two   Serious   A four-pair half-sample interpolator (taps    Bench ``test=clean_signal`` compares every
       samples, a noise-free sinc-pulse signal               633, -166, 58, -16) forms the odd symbols,    decision with the transmitted symbol at one
       gives them a gain of 0.827 and an ISI sum             and its transpose feeds the error transform.  and two lanes. Before the fix 28 upper and
       of 0.38, so a +3 between two -3 slices to             The symbol grid starts at sample 8, so the    32 lower of 736 decisions were wrong, with
       +1. The model held the same mean, so every            taps stay inside the block and the last       every beat equal to the model.
       comparison run passed.                                symbol leaves in its slot (Specification
                                                             3.7 to 3.9).
R17    One beat lost upstream on the lower stream  Serious   After a fault a lone start and the beat       Bench ``test=framing`` (its own vectors,
       put its start a pair ahead of the upper               after it are held, ready low, until the       then the ``slip`` vectors), and the unit
       one for good, and every later block was               other sideband has a start. A start not       bench of the framer and input buffers.
       dropped. A sideband disabled in mid-block             matched within 31 discards of the other
       rejoined with the same fault.                         sideband is dropped and the old pairing
                                                             restored (Interface 2.3).
R18    Lower enabled with an upper block half      Serious   None needed. One commit writes both buffers,  Bench ``test=enable`` (its own vectors,
       received. A model pairing two queues in               their pointers move together, and the         then the ``join`` vectors), which passed on
       order would pair U5 with L6 from then on,             sequencer keeps the tags of each block pair   the design as it was.
       and again after a disable left lower                  from framing, so a slot never pairs two
       blocks buffered.                                      blocks (Specification 4.2).
R19    A clk_dsp reset falling while the           Serious   Already met. The answer registers load only   Bench ``test=reset_min`` (answer sweep over 67
       acknowledge of a read crosses to pclk                 with the edge that raises the acknowledge     clk_dsp cycles) and the ``answer_held``
       would clear a reset read result, so the               and have no reset, so they hold until the     assertion of the APB slave.
       master would take zeros without PSLVERR.              next request (Specification 2.1, 2.2).
R20    Freeze set after the stream stops. The      Serious   In effect at once, as the update engine is    Bench ``test=freeze`` (stop, freeze, poll,
       first bins of one update were read before             idle between slots. A freeze set while no     table access and resume).
       the stop, so an APB write to them was                 slot runs also sets the last slot's tag, so
       overwritten when the stream resumed.                  the two updates that include it are not
                                                             written (Specification 4.4).
R21    An APB write to copy A in the cycle in      Serious   The write waits one cycle when the combiner   Bench ``test=coefficient_load``, on the 1R1W
       which the combiner reads the same entry               reads its entry. A block being combined       macro model that gives unknown bits on a
       gives unknown coefficient bits.                       takes the old or the new half by the order    read and write of one word.
                                                             of its read (Interface 5, Specification
                                                             5.1).
R22    The two-lane slice synthesized to 137,285   Serious   Alternate places of every delay line hold     Runs lanes2-synth-1 and lanes2-synth-3, the
       cells, against the about 110,000 that                 the complement, so each loads from the QN     two-lane sign-off runs signoff-lanes2-a and
       sign-off fits on this machine. Its whole              pin of the one before. The error line shifts  signoff-lanes2-c (two-lane capacity record),
       sign-off was ended by the kernel's                    on a clock gate of its own. Complex products  and every bench run at one and two lanes.
       out-of-memory killer twice while other                take three real products. 108,843 cells at
       jobs ran, with the command's own process              two lanes, with ports, schedule, latency and
       at 14.7 GB ten minutes in.                            model unchanged (Specification 7). Reviewed
                                                             after the change against the requirements
                                                             and the plan: no fault, and one minor gap in
                                                             Specification 4.5 (the slot gates), fixed.
R23    The router's own report held 76 markers, a  Minor     The floorplan removes the reserved M4         Run record of the notch pins and make ci-route
       short and an end-of-line spacing on M4 at             obstruction. The notch's own M4 blockage      in CI (0 markers), routing check of the whole
       each field pin. The polygon die's reserved            stands 0.1 um off the inner edge. The route   runs.
       M4 obstruction over the notch touched the             check counts every marker and fails on a
       end of every pin, and the DEF leaves it               wire outside the die.
       out, so sign-off passed.
R24    The routed slice held 5,027 hold buffers,   Minor     Scan chains are reordered by leaf net after   make hold-buffers: 539 buffers and 2 macro
       and 209 macro inputs were driven by one:              the tree. Each macro branch is fed higher in  input on the layout of run signoff-5 (837 and
       scan links between leaf nets (3,553                   the tree for up to 20 ps of lead at FF,       62 on run hold-5), and the slack checks of the
       buffers), the memories' 50 ps hold time               capped by its setup slack. Hold repair pads   whole runs.
       against macros clocked with the registers,            no end that meets its margin. 837 buffers,
       and hold repair that padded ends which                62 macro inputs (Specification 7).
       met.
R25    At about 5 W/mm2 (estimate) a cycle draws   Minor     Decap cells fill the free sites before        Run hold-5 (80.3 pF of decap), and the drc,
       146 pC, and the die placed no decap. The              detailed routing. The memories' share (3.7    lvs and routing checks of the whole runs.
       logic alone needs 446 pF for a droop of 35            nF) cannot fit on the slice and must come
       mV, and its quiet nets give about 130 pF.             from the chip (Specification 7.1,
                                                             integration notes).
R26    The IR bar would leave the package and      Serious   The limit stays 3% per rail. The two-lane     Run lanes2-ir-1: VDD 1.12%, VSS 1.18%. The ir
       bumps almost nothing: a two-lane fix that             floorplan aims at the one-lane figure of      check of the two-lane whole run signoff-8, and
       only takes VSS from 3.42% to 2.9% passes              about 1.7% per rail, and the integration      the integration notes.
       3% and leaves 0.1%.                                   notes give each rail's figure and what
                                                             remains (Specification 7).
R27    The notch edges cut four pads, so the       Serious   Bump offset (11.0, 35.5) um, chosen once: 12  The floorplan check, seen to fail on the old
       southeast macros and the east end of the              VDD and 16 VSS pads. The macro columns stand  placement (run floorplan-check-lanes2: 39.6
       north leg lack a pad of one rail: the                 on VDD pad columns, the update pairs either   um) and to pass on the new (21.8 um). Runs
       macro at x = 267 um stood 28 um from VSS              side of one, logic in the freed strips. The   lanes2-ir-0 and lanes2-ir-1 with the worst
       and read 3.42%.                                       floorplan check holds every macro centre      node of each rail (two-lane floorplan record).
                                                             within 25 um of a pad of each rail
                                                             (Specification 7).
R28    The release run had no time budget, and no  Serious   One two-lane whole run alone at three jobs,   Run signoff-8 and its record (two-lane
       two-lane whole run had ended: at two jobs             each check's time and memory recorded. The    sign-off record); the release run of
       drc and mutants still ran after 2 hours               release budget of Specification 9 holds the   release 2.0 took 176 of the 300 minutes
       beside other runs.                                    layout, both whole sign-offs in series and    (runs signoff-9 and leakage-9, release
                                                             the ECO within 5 hours.                       2.0 record).
R29    The leakage ECO and its sign-off were       Serious   The ECO configuration is a variant like the   Run leakage-lanes2-1 (26,300 swaps, RVT 68.2%,
       one-lane only, with the one-lane layout               slice's. make signoff runs the ECO at either  SLVT 10.8%), the whole run of the recovered
       file, bumps, design description and goal              lane count. The two-lane goal is 2.068 mW,    database leakage-lanes2-2 (29 passed, leakage
       (1.945 mW, out of reach at two lanes).                from 1.805 mW of macros and 0.329 mW of       2.013 mW, only record failed), the release
                                                             logic (Specification 8.6). make handoff       run's leakage-9 (SIGNOFF PASS) and make
                                                             takes every view from the recovered           handoff at two lanes (handoff-9).
                                                             database.
R30    The project's copy of the limits held the   Minor     The locked limits are copied (at most 47,776  signoff lock, and the lock and goals checks of
       one-lane outline, so the two-lane die-area            um2), the die-area row removed, and the       run signoff-8.
       goal failed.                                          two-lane outline frozen.
R31    The bump offset holds for one phase only:   Serious   Every slice must be placed at the phase of    Integration notes, section 4. No run at
       the 276.48 x 172.8 um slice is not a                  Specification 7, for example at a pitch that  another phase.
       multiple of the 50 um pitch, so a                     is a multiple of 50 um. The integration
       neighbour placed against it sits at                   notes state it. The IR figures hold only at
       another phase (11 VDD pads at (34.52,                 that phase.
       35.5), a macro 25.2 um from VSS at (11,
       12.7)).
R32    Stacked macros stand closer than two halos  Minor     None. The gaps are too narrow for a row, so   The placement, macros, grid, routing and drc
       (0.96 um between input spectra and copy B,            no cell stands in them, and the halo only     checks of run signoff-8.
       1.76 um between dispersion and copy A),               keeps cells away. As in release 1.0.
       and the input buffers' halo leaves the
       core.
R33    The pin channels measure 19.29 to 19.72     Minor     Specification 7 gives the channels as laid    The floorplan check and the hold-buffers
       um, not the 19.44 um of the settings, once            out. About 15 um of rows remain after the     report of the routed layout.
       the corners are put on the track and row              halos, room for the hold buffers and taps.
       grid.
R34    Each update engine reads the other          Minor     Tried: copy B over the spectra that its       Run route-swap-1 (two-lane floorplan record).
       sideband's input spectra, so its copy B               engine reads. The route then left 286
       stands 55 um from the spectra it reads.               violations over the copy A macros and setup
                                                             fell from +4.4 to -8.7 ps, so it was not
                                                             kept (Specification 7).
R35    The floorplan check judges macro centres    Minor     None in the check. The ir check judges every  The ir check of runs lanes2-ir-1 and
       only: the framer and forward transform                cell at the workload's power, and its worst   signoff-8.
       strip by the notch edge lies up to 46 um              nodes lie elsewhere (VDD at (53.9, 112.1)).
       from VDD, and macro corners up to 40 um.              Listed as a weakness of the check.
R36    The monitor ECO moves signed-off paths:     Serious   New leaves under one branch buffer on the     Not met. Runs monitor-eco-5 and
       new loads on old clock and data nets delay            ungated node of the port registers, shared    monitor-signoff-2 (setup -6.2 ps on 9 old
       old registers' clocks and paths, the                  by both sidebands, one buffer on each old     endpoints), the clock arrival check of run
       output port registers among them, and a               net that the new logic reads, old wires       monitor-checks-7 (3.6 ps at the port registers
       monitor flip-flop on a gated leaf would               routed first, and repair and check of every   against 3.3 ps, 1,319 sinks beyond), the views
       miss the run 0 to 1 clear.                            path through a new, changed or rerouted net.  of run monitor-views-2 (dm_upper_valid 7.0 ps
                                                                                                           over its budget against the clock port), and
                                                                                                           test=freeze of the patched copy, which sets
                                                                                                           run while the sideband is gated and, in test
                                                                                                           monitor_restart, inside a running slot
                                                                                                           (monitor bench record, section 7).
R37    The monitor of release 2.1 was sized at     Serious   Goals of the monitor ECO are set from a       Runs monitor-synth-1 (325 flip-flops and 3,562
       150 flip-flops and 1,500 cells; a 1.5 GHz             trial synthesis of the patched RTL, and its   cells added) and monitor-synth-2 (squares in
       squarer and adder pipeline needs about 290            whole sign-off's peak memory is measured      pieces: 365 registers, 112,407 cells in all),
       and 2,000 to 2,500, near the sign-off                 before its release run.                       monitor-eco-5 (2,512 cells and 364 flip-flops
       command's fit on this machine.                                                                      added), and monitor-signoff-1 (whole run alone
                                                                                                           at -j 3: 90.9 min, peak 28.7 GB of 47 GB) and
                                                                                                           monitor-signoff-2 (30.7 GB).
R38    A third whole sign-off in series leaves     Serious   The ECO takes only the changed cones from a   Runs monitor-signoff-1 (90.9 min alone, 28.7
       the release run little slack: 176 minutes             synthesis of the patched copy; its whole      GB) and monitor-signoff-2 (30.7 GB), and the
       for release 2.0's levels and about 90 for             sign-off was timed alone with its memory,     Specification, section 9. The release run of
       the ECO's.                                            and the Specification, section 9, plans the   release 2.1 has not been made.
                                                             release run from the measured steps (about
                                                             280 of 300 minutes, whole runs in series at
                                                             three jobs).
R39    The register map depends on the lane        Minor     The patch is lane-generic and its copy is     Runs monitor-bench-lanes1-1 and
       count: a patch written for two lanes alone            simulated at one lane too; the released       monitor-bench-lanes2-1 (monitor bench record:
       would not serve one lane, and the                     one-lane variant stays unpatched and answers  12 of 12 runs at each lane count), and
       Interface did not say what the one-lane               PSLVERR there, as the Interface states.       test=tables of the released bench at one lane,
       slice answers at 0x014 and 0x018.                                                                   which expects PSLVERR at both addresses.
R40    The recovered database is filled, so new    Minor     The placement stage removes fill and decap    Run monitor-eco-1: 12,776 fillers and 3,485
       cells find no free site.                              cells within reach of the new cells'          decaps removed, 10,328 fill and decap cells
                                                             estimates, three times their area, and        added (stage reports 8_2 and 8_9), and the
                                                             refills after the route.                      frozen check of run monitor-frozen-1.
=====  ==========================================  ========  ============================================  ==============================================
