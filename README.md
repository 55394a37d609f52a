# dewarp

`dewarp` is the fiber-bundle image dewarper of a single-use endoscope video processor, one hardened
block in IHP SG13G2. It takes the 512 x 512 RGB window of the demosaic stage on a 74.25 MHz pixel
clock, samples each of up to 4,096 fiber cores at its calibrated center, interpolates the core values
onto a 256 x 256 grid by a walk over the core lattice's triangles, corrects the lens distortion with an
even radial polynomial and streams a 1,024 x 1,024 RGB frame to the display scaler at 120 MHz. It holds
16 SRAM macros and 51,899 standard cells as synthesized (release 4.0; 52,812 in release 3.0).

![Routed layout of release 4.0, 2.68 x 1.88 mm, a red cross at each of its 91 spare islands](runs/layout_4_0.png)

## Status

### Release 4.0

Release 4.0 recovers standard-cell area on a new mask set, shrinks the outline to what the outline rule
gives for the smaller netlist, and repairs five faults of release 3.0's RTL on legal input (Dewarper
Specification, section 18; Design Review, section 6, cases Q1 to Q10; run records in
`runs/20_release_4_0.rst`). `ID` reads 0x4457_0004. Every port behaves as in release 3.0 in every cycle
but in the repaired cases (specification, section 18.7), and the lockstep comparison with release 3.0's
RTL shows exactly that. The documents state the ports' behaviour in the cases that they used to leave open
(Dewarper Interface, sections 2 to 6). A register request is held over a core reset and performed after
it unless the master could sample its `reg_ack` high before the reset (Interface, section 6).

**SIGNOFF PASS.** The layout of commit `df6e1d5` (run L21) ends **SIGNOFF PASS** in the whole sign-off run S52
(30 checks, `--record`), and the project's checks, among them `make seam-drc`, and the views check pass on it.
Neighbouring memories of a tier stand 2 um apart, since abutted memories break the kit's main rules at the
seam between their edge cells (Metal1 spacing M1.b, Metal3 width and spacing M3.a and M3.b). The sign-off's
drc does not check between two memories, since it takes each of the kit's memories as a black box (Design
Review, case Q11). `signoff/pending` lists that blind spot as a `tool:` row, and `make seam-drc` stands in for
it: it runs the kit's main and extra decks over every gap between two memories of the final GDS (19 windows,
all passing on L21). Run S53, `make signoff THREADS=8` on a fresh clone of `4a07f76` with an empty `build/`,
rebuilt L21's final DEF and netlist byte for byte, passed the project's checks, the lockstep comparison, the
survivor mutants and the frame power, ended **SIGNOFF PASS** (31 checks, record 19 of 19) and passed the views
check: `make signoff` exited 0 in 68 min, beside other runs. Run S54, `signoff run signoff/dewarp.toml
--release` on L21, ended **SIGNOFF PASS** (31 checks, record 19 of 19 against S52's row) with all seven faults
planted and caught; its drc notes the four memories as black boxes, not checked inside.

| Figure | Required | Release 4.0 | Source |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**: 30 checks, record written; frozen, rebuilt and levels not applicable | S52; S53 |
| Release bars | SIGNOFF PASS with `--release` | **SIGNOFF PASS**: 31 checks, faults 7 of 7, record 19 of 19 against S52's row | S54 |
| Setup, hold, every mode and corner | >= 0, aim +0.250 and +0.050 ns | +0.394 ns (`func`, `mbist` at slow), +0.093 ns (`func`, `mbist` at fast) | S52 slack |
| Static drop, power workload | goal of the limits | 0.576 % (6.91 mV) on `VDD`, 0.554 % on `VSS`, at 123.42 mW, on the twelve taps of the die | S52 ir, goals |
| Instances' own power | <= release 3.0's 64.25 mW | 62.46 mW | S52 power |
| Die | goal 5,051,000 um2 | 2,682.72 x 1,882.44 um, 5,050,059 um2 | S52 size |
| Standard-cell area | >= 10 % below release 3.0 | 1,082,359 um2 with the 91 spare islands (64,976 cells), -12.4 % against 1,235,058 | S52 placement |
| Synthesized area, outline count | >= 8 % below 1,050,574 um2 | 950,883 um2, -9.49 % | floorplan stage of L21 |
| Reference frame time, tile-hit path | <= 2,500,000 and <= 20 cycles | 2,450,463 and 15 cycles | S52 bench; `make unit-back_end` |
| Coverage | 90 % of lines and branches | 98.9 % of lines, 98.1 % of branches | S52 coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | 86.7 % (26 of 30), 75.0 % (15 of 20); each of the 9 survivors caught by a unit bench check | S52 mutants; `make survivor-mutants` |
| Netlist runs | every run from three random starts and all ones | 24 of 24 items, both netlists | S52 gatesim |
| Ports against release 3.0 | every cycle up to a repaired case | 9 runs with no mismatch, 3 from their repaired case on, to the nanosecond | `make lockstep`, runs J2 and S53 |
| Repair runs | fail before, pass after | zoom, acknowledge, late_window, bist_lines failed on `f98bc01`'s RTL, unseen_acknowledge on `01f0541`'s; all five pass | `make bench-extra`; run Z3 |
| Routing | no overflow, clean | global route 19.3 %, no overflow; 0 router markers; DRC and LVS pass | L21; S52 |
| Kit rules between memories | no marker | 19 windows over the gaps between memories pass the kit's main and extra decks | `make seam-drc` on L21 |
| Kept endpoints | >= 1.05 ns | 829 of 875 present, worst 1.072 ns | `make check-kept-slack` on L21 |
| Spare islands | every row site within 200 um, <= 2.5 % | 91 islands, 2.10 %, farthest row site 194.6 um | `make check-spares-final` on L21 |
| Reference frame, instances' own power | release 3.0: 74.03 mW | 72.41 mW at the typical corner (an estimate on typical Liberty) | `make frame-power` in S53 |
| Hand-off views | views check passes | abstract, three models and all 12 netlist pairs pass; the netlist pairs equal the sign-off's worst setup and hold to the picosecond | `make views-check` on S52 (V11); S53 |
| Project checks | pass | scan flush, four-state on RTL and netlist, self-test against stuck cells, crossing count, idle macro power, trunk, chains, kit rules between memories, clock report, survivor mutants (9 of 9), lockstep | `make checks clock-report` on L21; S53 |

Open in release 4.0: the sign-off's drc takes each of the kit's memories as a black box, so the rules
between two memories rest on the project's `make seam-drc` (a `tool:` row in `signoff/pending`). The kit's
single-port memories carry `metal1_pin_Offgrid` markers of their own layout (run D4, the kit's decks flat:
512 in each 32-bit memory and 1,024 in each 64-bit one, 8,192 in the layout; a window of `make seam-drc` on
L21 at a memory's east or west edge holds 6 of them), which `make seam-drc` prints and does not count. The
register proofs of the area recovery (`make register-proofs`) hold at the RTL freeze `acb557f` and run there;
the repaired units differ from release
3.0's since. A frame that reads no tile scans every row before its pass and takes twice its output time. The
locator, warp and sampler have more endpoints below 1.05 ns than in release 3.0 (none of them kept
endpoints). The sign-off's clock skew figure reads 0.863 ns (release 3.0: 0.383 ns), since the memories are
clocked before their registers; the clocks check passes, with the port registers of `clk_core` within 0.204
ns of their mean. CI (`.ci/run`, empty HOME, fresh clone of `4a07f76`, whose code is that of `df6e1d5`) passed in 18 min 19 s beside runs S53 and S54, within its aim of 20 minutes. The hand-off SDC is written per mode and corner (Integration Notes, section
10). Runs S52 to S54 and the figures above come from commit `df6e1d5`, whose flow and RTL later commits leave
unchanged. The layout needs no ECO, and no earlier ECO script or patch is in the build.

#### Release 4.0, first part

The first part analysed release 3.0's layout (runs A3 and A4), recovered the area, froze the RTL at
`acb557f` and the outline from its netlist, and ran a first full layout and sign-off on it (runs L1, S40
and S41; layout of commit `ef7c0da`). Its figures follow.

| Target of the first part | Required | Release 4.0, first pass | Source |
|---|---|---|---|
| Synthesized area, outline count | >= 8 % below release 3.0's 1,050,574 um2 | 949,958 um2, -9.58 % (Q-only flops -4.75 %, 772 flops removed) | floorplan stage of L1; `make area-analysis` |
| Placed standard-cell area without spares | >= 10 % below 1,198,258 um2 | 1,042,694 um2, -12.98 % (63,610 cells); with spares 1,067,470 um2 (64,975 cells) | `make area-analysis` on L1; S40 placement |
| Hold cells and lockup latches | <= half of release 3.0's 73,554 um2 | 869 cells of 8,735 um2 (11.9 %), no latch | `make area-analysis` on L1 |
| Kept endpoints' setup | >= 1.05 ns where release 3.0 had it | 829 of 875 found (46 removed), worst 1.114 ns; counts by unit in the run records | `make check-kept-slack` on L1 |
| Ports as release 3.0's in every cycle | lockstep, `ID` read data apart | 0 mismatches in 12 runs (7.97 M core cycles), 31 `ID` exceptions; a wrong gate enable fails | `make lockstep`, `make lockstep-test` at `acb557f` |
| Every register removal or cut proven | from reset, undecided fails | 7 units, 772 flops, every proof a checked certificate; a counter cut to 9 bits fails | Y1, `make register-proofs`, `make register-proofs-test` |
| Locked bench, frame time, tile-hit path | pass; 2,450,463 cycles; 15 cycles | pass; 2,450,463; 15 | S40 bench; `make unit-back_end` |
| New outline | derived at the freeze, tiers, gaps, pins, taps | core 2,642.40 x 1,837.08 um set by the tier row with both gaps, die 2,682.72 x 1,882.44 um (aspect 1.425, -4.3 % area); taps in section 18.3 | floorplan stage of L1 |
| Global route, routed layout, GDS | no overflow; routed; GDS | 18.92 % usage, no overflow; 0 router markers; GDS streamed | L1 |
| Whole sign-off run | every item but ir passing or listed | **SIGNOFF OPEN**: 28 checks pass; open are ir (the locked taps lie off the new die), goals (the drop that ir could not measure) and record (figures that release 4.0 moves by design), each listed in `signoff/pending` | S41 (S40 on the same layout: SIGNOFF FAIL before the rows were listed) |
| Instances' own power, power workload | <= release 3.0's 64.25 mW | 61.95 mW | S40, `instance_power_mw` |
| Setup and hold, every mode and corner | aim +0.250 ns and +0.050 ns | +0.386 ns (`mbist` at slow the same), +0.117 ns | S40 slack |
| Memory clock pin pairs | tree stage report passes (20 ps) | at most 10 ps | tree stage of L1 |
| Scan, equivalence, self-test, four-state | chains flushed on the final netlist; proofs | 8 chains of 1,072 to 1,073 flops intact, no latch; `make equivalence` on `6_final.v` both jobs; self-test and four-state on the final netlist pass | `make scan-flush`, `make equivalence`, `make checks` on L1; S40 |
| Spare islands | every row site within 200 um, share <= 2.5 % | 91 islands, 2.10 %, farthest row site 194.6 um, no cell out of reach | `make check-spares-final` on L1 |

At the end of the first part the static drop could not be judged, because the lock still held release
3.0's taps; a preview with the new die's taps read 0.546 % (run I1). Coverage read 98.72 % lines and 97.85 %
branches (release 3.0: 98.73 % and 97.87 %); the list of uncovered points against release 3.0's was not
compared. Synthesis's list of removable registers held 21 more flops that were left (run records, section
2).

Release 3.0 stays buildable at `16a87d8`, and every older release at its own commit, each with its own
copy of the limits, which are unchanged. Each is judged against the lock as it stood at its release: since
the lock now holds release 4.0's bench (`ID` 0x4457_0004), an older commit's sign-off fails on the lock
item alone (Q5). At `16a87d8`, `signoff run signoff/dewarp.toml --only lock,design,bench` fails the lock item
on `tb/dewarp_tb.sv` alone and passes design and bench; its whole sign-off was not run again.

### Release 3.0

Release 3.0 is a new layout, on every mask, of release 2.1's function with clock gates on the register
groups that hold their value (Dewarper Specification, section 17; Design Review, section 5, cases P1 to
P6; run records in `runs/19_release_3_0.rst`). Release 2.1's patches are ordinary source, `ID` reads
0x4457_0003, and the testbench and its cases are those of the sign-off lock. A register activity
analysis of release 2.0's layout (run A1) chose the groups: 157 gates join release 2.0's 14, so that
8,313 of 8,974 RTL flops stand behind a gate and are stopped in 0.794 of the power window's cycles and
0.738 of the reference frame's (release 2.1's RTL: 5,105 flops, 0.337 and 0.227). Hold multiplexers go
where a gate's enable is the exact load condition. The power workload's memory additions now count every
cycle that the workload leaves a port idle (60.96 mW, Dewarper Specification, section 12.4), so the
sign-off's power is that of every memory busy in every cycle.

Release 3.0 is commit `16a87d8`. Run S38, `make signoff THREADS=8` on a fresh clone of that commit with an
empty `build/`, rebuilt the layout of run K5 (final DEF and netlist byte for byte those of S37), passed the
project's checks, the lockstep comparison, the survivor mutants and the frame power, ended **SIGNOFF PASS**
(31 checks, record 19 of 19 against S37's row) and passed the views check: `make signoff` exited 0 in 55 min.
Run S39, `signoff run signoff/dewarp.toml --release` on the same checkout, ended **SIGNOFF PASS** with all
seven faults planted and caught. CI (`.ci/run`) passed on a fresh clone of `b43441c` (documents only
against `16a87d8`) with an empty HOME in 15 min 11 s. Every target below is met but the spares' reach and
share (`make check-spares-final`, `signoff/pending`), so release 3.0 is at SIGNOFF PASS but not called
signed off as a whole. Figures are those of S37, which S38 and S39 reproduce to the digits printed.

| Target | Required | Release 3.0 | Source |
|---|---|---|---|
| Every sign-off check at the locked limits, locked bench | SIGNOFF PASS | SIGNOFF PASS, 30 checks (record written) | S37 |
| `make signoff` from a clean checkout | exits 0 | exits 0 in 55 min on `16a87d8`, SIGNOFF PASS with 31 checks, views check passes | S38 |
| Release bars | SIGNOFF PASS | SIGNOFF PASS, faults 7 of 7 | S39 |
| Instances' own power, power workload | <= 86.2 mW | 64.25 mW (release 2.0: 93.65 mW, -31.4 %) | S37, goal `instance_power_mw` |
| Power with the memory additions, drop | recorded beside release 2.0's | 125.21 mW, 0.542 % (6.50 mV); release 2.0 measured the same way 154.61 mW, 0.680 % (8.16 mV) | S37; A2 |
| Static drop | <= 1.6 % a rail | 0.542 % | S37, ir; goal |
| Hot spot excess | <= 0.98 mV | 0.75 mV (VDD, above the register port) | `scripts/ir_hotspots.py` on S37 |
| Pin-side clock density peak | <= 49.3 mW/mm2 and one buffer's bin | 36.9 mW/mm2 | `make clock-density` on S37 |
| Reference frame, instances' own power | >= 15 % below release 2.0 (102.37 mW) | 74.03 mW, -27.7 % | `make frame-power` on K5 and A1 |
| Setup, every mode and corner | >= +0.250 ns | +0.459 ns | S37, slack; goal |
| Hold, every mode and corner | >= +0.050 ns | +0.099 ns | S37, slack; goal |
| Clock gate enables | listed with their worst slack | 171 gates, worst setup +1.428 ns | final stage, `build/flow/clock_gate_enables.txt` |
| Flow's timer against the sign-off | within 20 ps | within 1 ps in every mode and corner | final stage against S37 |
| Port budgets, skew, slew, capacitance | within the limits | pass | S37 slack, clocks, electrical |
| Frame time | 2,450,463 cycles | 2,450,463 cycles | S37 bench and gate-level runs |
| Ports as release 2.1's in every cycle | lockstep, `ID` read data apart | 0 mismatches in 12 runs (7.97 M core cycles), 31 `ID` exceptions; a wrong gate enable fails | `make lockstep`, `make lockstep-test` |
| Clock gating by unit | reported in both windows | Dewarper Specification, section 17.5 | `make register-activity` |
| Scan | 8 chains within one flop, every gated flop on a chain, flushed on the final netlist | 1,178 to 1,179 flops; all 9,430 scan flops of the final netlist on the chains; all 8 flushed intact on the final netlist | `make scan-flush` on `6_final.v` |
| Self-test | March C- on the final netlist, stuck cells caught | passes; macros 12 to 15 caught | S37 gatesim; `make bist-fault-final` |
| Four-state | RTL and final netlist | both pass | `make checks` |
| Equivalence | equiv, rtl and `make equivalence` on the final netlist | equiv 6 of 6, rtl 7 of 7; `make equivalence` on `6_final.v` proves both jobs (9,341 flip-flops and latches paired, 31,714 register points; 4,204 points at the outputs and macro pins) | S37; `make equivalence` |
| Spares | release 2.0's targets | **not met**: 130 islands, every placed cell within reach, but 4 cells of the final layout out of reach (release 2.0: 13) and a share of 2.74 % against 2.5 % | `make check-floorplan`, `make check-spares-final` (`signoff/pending`) |
| Coverage | no uncovered line or branch beyond release 2.0's 13 | the same 13; 98.73 % lines, 97.87 % branches | S37 |
| Mutants | at the bars; every survivor examined and given a better test | 86.7 % and 75 %; 9 survivors, 9 of 9 caught by unit bench checks | S37; B9 (`make survivor-mutants`) |
| Area and cells | with and without spares, against release 2.0 | 71,260 placed cells (69,310 without spares), 1.235 mm2 (1.198 without), against 74,635 and 1.269 mm2 | S37, S33; Dewarper Specification, section 17.5 |
| Hand-off views | built, views check passes | abstract, ports and the three models pass; all 12 netlist pairs within 4 ps of S37 | `make views-check` on S37 |

What stays open in release 3.0: the spares' reach and share (`make check-spares-final`). The share rose
because the removed multiplexers and the fewer hold buffers left fewer cells over the same area, which
the islands must still reach; no new attempt at the reach was made. Mutants 6 and 106 are caught only by
unit bench checks of internal detail, and mutant 16's reach at the ports was reasoned, not simulated. The
locator's clip saturation is exercised by no valid position in the bench; its arms are covered as in
release 2.0, by idle-cycle values. The interpolator's issue gate never closes. The bench's runs took 133 s in
S37, against 41 s for release 2.1's RTL before the gates (with other jobs on the machine in both) and the
40 s aim, which slows the sign-off's gate-level and mutant checks.

### Release 2.1

Release 2.1 makes a refused `bist_start` visible to software: `STATUS` bit 4 `bist_ignored` (sticky,
write 1 to clear, core reset only) is set by every `CONTROL` write with bit 1 that does not start BIST,
`STATUS` bit 11 reads `window_busy`, and `ID` reads 0x4457_0002 (Dewarper Interface, sections 4.2, 5 and
6). It is a metal-only change on release 2.0's routed layout: 15 spare gates and one spare flop of
islands 3 and 78 are connected, and only the 34 nets whose connections changed are routed again, with
every other wire held (Dewarper Specification, section 16; Design Review, section 4, cases T1 to T4; run
records in `runs/18_release_2_1.rst`). The change lives in `eco/bist_status/` (patches of the RTL, bench
and design description, the plan, the patch and route stages) with its own configuration
`signoff/dewarp_bist_status.toml`; release 2.0's sources are not edited.

Release 2.1 is commit `fbedaf4`. It meets every target of its own (table below) and both configurations are at **SIGNOFF PASS**, also under the release bars; it inherits release 2.0's one open item, the spares' reach on the shared layout (`make check-spares-final`, `signoff/pending`), which keeps release 2.0, and so the layout that both releases share, from being signed off as a whole. Run S33, `make signoff THREADS=8`
on a fresh clone of `fbedaf4` with an empty `build/`, rebuilt release 2.0's layout (final DEF byte for
byte N9's) and ended **SIGNOFF PASS** on it (31 checks, record 18 of 18, faults 5 of 5), passed its views
check, then rebuilt release 2.1's plan, patch, route and final layout (final DEF byte for byte F3's), its
checks (scan flush, self-test with stuck cells, four-state, the register block's unit bench), the
register-by-register proof and the mask layer comparison, ended **SIGNOFF PASS** on it (32 checks, record
18 of 18 against S29's row, the unit bench's fault caught) and passed its views check: `make signoff`
exited 0 (70 min). Run S34, `signoff run signoff/dewarp.toml --release`, and run S35, `signoff run
signoff/dewarp_bist_status.toml --release`, on the same checkout both ended **SIGNOFF PASS** (S34 with all
seven faults planted and caught). Every recorded figure (16 a configuration) equals, to the digits printed, S29's row for release 2.1 and N9's for release 2.0. CI
(`.ci/run`) passed on a fresh clone of `513f4ea` (same sources and scripts as `fbedaf4`, which changes the
specification only) with an empty HOME in 14 min 48 s. Earlier runs of the same layout: S29 wrote the
record row; S30 and S31 rebuilt and signed it off in two calls; S32 did so in one call on `03e87c0`,
before the unit bench.

| Target | Required | Release 2.1 | Source |
|---|---|---|---|
| Every sign-off check of the ECO's configuration | SIGNOFF PASS | SIGNOFF PASS, 32 checks (record 18 of 18, fault caught); release bars passed | S33, S35 (S29 wrote the record) |
| `make signoff` from a clean checkout, both releases | exits 0 | exits 0 in one call on `fbedaf4`, both configurations SIGNOFF PASS, both views checks pass; `--release` on both SIGNOFF PASS | S33, S34, S35 (S30 had stopped on a missing dependency, fixed in `8b70fd0`; S32 exit 0 on `03e87c0`) |
| Metal-only | no cell added, removed, moved or resized; base layers unchanged | 0, 0, 0, 0; frozen 8 of 8 (base layers, placement, clock tree, pins, pin order, outline, TopVia1 and TopMetal1) | F3 early check, S29 frozen |
| Nets rerouted | the nets with a changed connection | 34 routed in a session that held every other wire; 19 of them had wires before (the rest are new) | F3 route, splice |
| Mask layers | none below Metal1, none of TopMetal1 or TopMetal2 and their vias | Metal1 to Metal5 and Via1 to Via4 changed, nothing else (35 layers compared); a route on Metal1 to Metal4 alone was clean, so Metal5 could be held too (probe only) | `make eco-gds-layers`, `make gds-layers-test` |
| Setup, every mode and corner | >= +0.450 ns | +0.474 ns | S29, slack; goals |
| Hold, every mode and corner | >= +0.139 ns | +0.159 ns | S29, slack; goals |
| Frame time | 2,450,463 cycles | 2,450,463 cycles | S29, bench and gate-level runs |
| Static drop | <= 1.6 % a rail | 0.581 % (6.97 mV) on the worse rail, as release 2.0 | S29, ir |
| Scan | chains unchanged, flushed on the final netlist | 1,174 to 1,175 flops, all 8 intact | `make eco-checks` |
| Self-test | March C- on the final netlist | passes; stuck cells in macros 12 to 15 caught | S29 gatesim; `make eco-checks` |
| Four-state | patched RTL and final netlist | both pass | `make eco-checks` |
| Equivalence with the patched RTL | equiv, rtl and `make equivalence` | equiv 6 of 6, rtl 7 of 7 (583 points on random cycles), `make eco-equivalence` both jobs (9,164 flip-flops and latches) | S29; `make eco-equivalence` |
| Bench cases of the change | refusals in each condition, W1C, resets, `window_busy`, `ID`, also on the final netlist | the `bist_status` run and a port-level monitor of every `bist_start` write; on the final netlist from four starts | S29 bench and gatesim |
| Mutants of the new logic | every one caught | 26 of 26 hand-made mutants caught: 24 by the bench's `bist_status` run, 2 (refusal without `run` before the write, without `window_busy`) only by the register block's unit bench; the sign-off's draw has none in the register block | B8 (`make eco-hand-mutants`), S29 mutants |
| Coverage, mutants | release 2.0's or better | 98.69 % lines, 97.87 % branches; mutants 93 %, 75 % (equal) | S29 |
| Hand-off views | built, views check passes | abstract, ports and models pass; all 12 netlist pairs within 1 ps of S29 (timed in OpenSTA) | `make eco-views-check` |

Releases 2.0 and 2.1 are rebuilt at their own commits, each from an empty `build/`: at `c3a9924`, `make flow
views checks` and `signoff run signoff/dewarp.toml` rebuild and sign off release 2.0; at `fbedaf4` the same
commands rebuild release 2.0, and `make eco-signoff` then release 2.1 (in `build/eco/bist_status/`). The
sign-off lock now holds release 3.0's bench (`ID` 0x4457_0003), so at those commits the lock item fails,
since their `tb/` differs from the lock, and `make signoff` stops after release 2.0's sign-off run; every
other check runs as at the release. These rebuilds have not been run since the lock changed. Release 2.0's
figures are those below.

What stays open in release 2.1: no bench run tells hand-made mutant 07 (the refusal without `run` set
before the write) apart at the ports, since that term alone decides only in the one cycle between
back-to-back frames; the register block's unit bench catches it and mutant 09 (run B8). Metal5 changes
although a route on Metal1 to Metal4 alone was clean (a probe, not signed off). The bench takes 54 to 59 s
against the 40 s aim. Release 2.0's open items stand, the spares' reach among them.

### Release 2.0

Release 2.0 is a new layout, on every mask, of release 1.2.1's function from its RTL: the patches of
release 1.2.1's ECO are now ordinary source in `rtl/`, `model/`, `tb/` and `tests/cases/`, and the RTL
freeze moved to that commit. It adds 124 islands of spare cells for later metal-only changes, and a flow
whose routed stages time the layout on the parasitics that the sign-off reads (Dewarper Specification,
section 15; Design Review, section 3, cases S1 to S4; run records in `runs/17_release_2_0.rst`).

The power figures of release 2.0 below count release 2.0's memory additions (31.0 mW), which covered only
the structurally idle ports. With the additions measured for release 3.0 (Dewarper Specification, section
12.4), run A2 reads release 2.0's layout at 154.61 mW with a static drop of 0.680 % (8.16 mV) on the worse
rail; the instances' own power stays 93.65 mW.

Release 2.0 is commit `c3a9924`; its layout is that of run N9 (commit `4286f17`), which the later
commits leave unchanged. Run N9, the whole sign-off run of `signoff/dewarp.toml` with `--record` on that
layout, ended **SIGNOFF PASS** and wrote its figures to `runs/signoff.csv`. Run S27, `make signoff` on a
fresh clone of `c3a9924` with an empty `build/`, rebuilt the layout with every figure of N9, ended
**SIGNOFF PASS** (31 checks, record 18 of 18, faults 5 of 5), passed the project's checks of
`make checks` and the views check, and exited 0; run S28, `signoff run signoff/dewarp.toml --release`
on the same checkout, ended SIGNOFF PASS with all seven faults planted and caught. CI (`.ci/run`) passed
on a fresh clone of `c3a9924` with an empty HOME in 12 minutes.

The views check had failed in S24 (commit `4286f17`): the netlist with its SPEF and SDC read `func` and
`mbist` at the slow corner 10 ps below the sign-off, on a memory read path. Run V8 traced that to the
timer, not the views: the layout tool reads a memory's output slew without the memory library's slew thresholds
and derate (0.1255 ns where OpenSTA, the sign-off's timer, reads 0.0961 ns). The views check now times
the netlist in OpenSTA, and every mode and corner reads within 1 ps of the sign-off (run records,
Release 2.0, section 7).

Release 2.0's sign-off passes and `make signoff` exits 0, but release 2.0 is **not signed off as a
whole**: one of the project's own checks, `make check-spares-final` (not part of `make signoff`), fails on
a target of the release, listed in `signoff/pending`: on the final layout 13 cells that the clock tree and
the routed repairs add lie 1 to 151 um beyond an island's reach. Four attempts are recorded; the fourth, moving the islands to reach the rows (runs N12 to N14),
reached every cell but tipped global routing over at one spot in front of calib_store bank 2's control
pins, and is not in the sources.

| Target | Required | Release 2.0 (N9) | Source |
|---|---|---|---|
| Every sign-off check at the locked limits | SIGNOFF PASS | SIGNOFF PASS, 31 checks, record 18 of 18, faults 5 of 5; release bars pass, faults 7 of 7 | S27, S28 (N9: 29 checks, recording) |
| `make signoff` from a clean checkout | exits 0 | exits 0 (sign-off, `make checks`, views check) | S27 |
| Setup, every mode and corner | >= +0.425 ns | +0.470 ns (func, mbist, slow) | N9, slack; goals |
| Hold, every mode and corner | >= +0.107 ns | +0.159 ns (fast) | N9, slack; goals |
| Frame time, reference lens map | 2,450,463 cycles | 2,450,463 cycles | N9, bench and gate-level runs |
| Static drop, power workload | <= 1.6 % a rail | VDD 0.581 %, VSS 0.581 % (6.97 mV); maps `runs/ir_2_0_*.png` | N9, ir |
| Largest hot-spot excess | <= 0.98 mV | 0.82 mV (VDD-1) | N9, `scripts/ir_hotspots.py` |
| Pin-side clock density | no trunk buffer in a pin strip; peak within one buffer's bin of 51.3 mW/mm2 | no trunk cell in a memory's 60 um pin strip (0 of 299); peak 49.3 mW/mm2 | N9, `make check-trunk-final`, `make clock-density` |
| Power on the workload | recorded | 124.7 mW (typical corner; idle macro ports an estimate) | N9, power |
| Spares: reach | every cell within 150 um (band A) or 200 um (band B) of an island | **missed**: all cells at placement; on the final layout 13 of 72,774 cells, added by the tree and the routed repairs, lie 1 to 151 um beyond (listed in `signoff/pending`) | `make check-spares-final` |
| Spares: share | <= 2.5 % of the placed cells | 1,860 cells, 2.49 % of 74,634 (72,774 without spares) | `make check-spares-final` |
| Spares: islands whole, outputs | every island complete; gate outputs open; flop outputs on the chains only | 124 islands whole (one spare flop sized up by repair); outputs as required | `make check-spares-final` |
| Scan | 8 chains within one flop, flushed on the final netlist | 1,174 to 1,175 flops, spare flops included, all intact | `make scan-flush` on the final netlist |
| Self-test | March C- on the final netlist; stuck cells caught | passes; macros 12 to 15 with stuck cells fail | N9, gatesim; `make checks` |
| Equivalence | equiv, rtl and `make equivalence` on the final netlist | equiv 6 of 6, rtl 7 of 7 (583 of 31,117 points on random cycles), `make equivalence` both jobs | N9 |
| Four-state | RTL and final netlist | both pass | `make checks` |
| Flow's timer against sign-off | within 20 ps in every mode and corner | within 10 ps in all 12 pairs | N9 against the flow's final stage |
| Coverage, mutants | release 1.2.1's or better | 98.68 % lines, 97.87 % branches; 93 %, 75 % (equal) | N9 |
| DRC, LVS | clean | 0 markers; 13 of 13 | N9 |
| Hand-off views | built by make, views check passes | abstract, ports and models pass; all 12 netlist pairs within 1 ps of the sign-off (timed in OpenSTA) | S27, `make views-check` |

Changes from release 1.2.1 to 2.0:

- Sources: the surround color is in `rtl/`; `eco/surround_color/` and `signoff/dewarp_surround.toml` left
  the tree. `signoff/dewarp.toml` gains the release's goals.
- Spare islands, placed by detailed placement after its repairs (`flow/spares.tcl`,
  `scripts/spare_sites.py`), the chains stitched after them (`flow/stitch.tcl`) with buffers on the
  chains' ports; `make check-floorplan` (CI) holds the placed layout to the islands, and
  `make check-spares-final` the final one; `make check-spares-test` sees the check fail without island 0.
- The routed stages extract as the sign-off does and read the parasitics before the constraints
  (`flow/parasitics.tcl`); setup is repaired again after routing; the final stage reports every mode at
  three corners and counts endpoints below 0.6 ns by unit.
- Timing-driven global placement; buffers that placement leaves between a memory's read pins and its
  read registers are removed before the registers are moved to the pins; every drive of the scan flop is
  stitched.
- Global-route adjustments 0.1, 0.15 and 0.0 on Metal2 to Metal4 (release 1.1: 0.3, 0.25, 0.05), for one
  spot above calib_store bank 0 that the new RTL's placement overflowed by a track.
- `make equivalence`'s register job reads the netlist without the spare cells.
- The views check times the hand-off netlist in OpenSTA, as the sign-off does (run V8); `make
  check-trunk-final` holds the final clock trees to the memories' pin strips and runs in `make checks`;
  `signoff/pending` lists the spares' reach.

What stays open in release 2.0: the spares' reach on the final layout (13 cells, listed in
`signoff/pending`); the timing models, aligned to the layout tool's reading of the output delays' reference
register, read 0.07 to 0.24 ns below the flat figures at output ports when OpenSTA reads them (pessimistic;
run V8); the routed hold margin, which the timer's agreement would let fall from 0.15 ns but which was not
changed without a new layout; and the open items of release 1.1 below (no fill or density, glitch power,
idle macro power an estimate, no ATPG, `TRIANGLES = 1` untested, the rtl check's random points) and the
bench's 40 s aim.

Earlier releases are rebuilt from their own commits: release 1.2.1 at `e88bd5f` and release 1.1 at
`1dd10b5` with `make signoff` (on `e88bd5f` it builds both 1.1 and 1.2.1), and each release run with
`signoff run signoff/dewarp.toml --release` (and `signoff run signoff/dewarp_surround.toml --release`
at `e88bd5f`).

### Release 1.2.1

Release 1.2.1 keeps release 1.2's function and layout and closes its hand-off views: each mode's SDC is
now written with all three corners loaded, each with its hand-off SPEF, so that the register that stands
for a clock's mean arrival in the port budgets lies within 1.5 ps of the mean at every corner. Release
1.2's SDC named a register picked at the slow corner with the layout tool's own extraction, 22.5 ps
(typical) and 31.5 ps (fast) before the mean of `clk_core` (runs V6 and V7, `runs/16_release_1_2_1.rst`).
The ECO's bench shows every bit of the color at both levels at all three places, which the case
generator now checks from the model (run B7).

Release 1.2.1 is commit `e88bd5f`, and it is **signed off** as a whole. Run S21, `make signoff` on a fresh
clone of `e88bd5f` with an empty `build/`, rebuilt both releases and ended **SIGNOFF PASS** for each
configuration (release 1.1: 31 checks, record 18 of 18, faults 5 of 5; release 1.2.1: 31 checks, record 18
of 18), and both views checks passed, so `make signoff` exited 0 (56 min, beside other runs). Every figure
of both configurations equals run Q9's and S18's. Run S22, `signoff run signoff/dewarp_surround.toml
--release`, and run S23, `signoff run signoff/dewarp.toml --release`, on the same checkout both ended
SIGNOFF PASS, S23 with all seven faults planted and caught.

| Target | Required | Release 1.2.1 | Source |
|---|---|---|---|
| Setup, slow corner, all modes | >= +0.425 ns | +0.475 ns (func, mbist) | S21, slack; goals |
| Hold, every mode and corner | >= +0.107 ns | +0.108 ns (every mode, fast) | S21, slack; goals |
| Cells added | <= 600; none moved | 543 added, 6 removed, 0 moved, 0 resized | S21, frozen; goals |
| Frame time, reference lens map | 2,450,463 cycles | 2,450,463 cycles | S21, bench and gate-level runs |
| Static IR drop on the power workload | <= 1.6 % a rail | VDD 0.572 %, VSS 0.566 % | S21, ir |
| Power on the workload | recorded | 122.7 mW (typical corner; idle macro ports an estimate) | S21, power |
| Equivalence with the patched RTL | proved | equiv 6 of 6, rtl 7 of 7 | S21 |
| Coverage, mutants | >= 90 %; >= 85 % and 70 % | 98.68 % lines, 97.87 % branches; 93 %, 75 % | B7 |
| Every color bit at both levels at each place | checked | core, sample and pixel: all 30 bits at 0 and 1 | B7, case generator |
| Hand-off views | within 10 ps of the sign-off | all 12 mode and corner pairs within 1 ps; models 10 ps below the flat figures; abstract and ports pass | S21, `make eco-views-check` |
| Release 1.1's views with the same script | within 10 ps | all 12 pairs within 3 ps | S21, `make views-check` |

Changes from release 1.2 to 1.2.1:

- `flow/views.tcl` writes each mode's SDC with the slow, typical and fast corners and their hand-off SPEFs
  loaded, and drops the slow library's name that the layout tool then writes into each driving cell. The
  SDC files and the timing models aligned to them change in both releases' views; the layouts, netlists,
  SPEFs, abstracts and GDS do not.
- The ECO's span run gains a window with the top left map, whose first 8 rows lie off the grid, in the
  windows run's color inverted, so the warp's color shows every bit high and low; the bench stays at 11
  runs. The case generator checks every place's bits by inverting them in the model, and fails without the
  new window.
- Hand-made mutants of the surround logic (Dewarper Specification, section 14.5): H2, a warp color bit
  held low, is caught by the new window; H1, the sampler's absent flag without the line match, is
  equivalent at the ports, since the ring reads zero for every row that is not complete and every
  first-visit value is overwritten before its row completes.

What stays open in release 1.2.1: the bench's 40 s aim (48 s in run B7, 42 s in Q9), the hold goal met by
1 ps, and everything listed for release 1.2 and 1.1 below except the views check and the two bench gaps,
which this release closes.

### Release 1.2

Release 1.2 adds `BORDER_COLOR` (address 0x000D), a programmable color that replaces the black of absent
cores, absent samples and pixels whose source lies outside the grid (Dewarper Specification, section 14).
It is built as an ECO on the routed layout of release 1.1: `rtl/` still holds release 1.1, and
`eco/surround_color/` holds the change as patches of the RTL, model, bench and cases, which make applies
to a copy under `build/` and resynthesizes with the released script, and the scripted ECO stages on
release 1.1's routed database. Its own sign-off configuration, `signoff/dewarp_surround.toml`, includes
the same locked limits and holds the layout to release 1.1's by a `[frozen]` table.

Release 1.2 is commit `5c92d03`; release 1.2.1 (above) replaces its hand-off SDC and models. Run Q9, the whole sign-off run of its configuration on the ECO layout,
ended **SIGNOFF PASS** and wrote the configuration's figures to `runs/signoff.csv`; every goal of the ECO
holds: setup +0.475 ns and hold +0.108 ns against +0.425 and +0.107 ns, 543 cells added of at most 600,
none moved, frame time unchanged. Run S18, `make signoff` on a fresh clone of `5c92d03` with an empty
`build/`, rebuilt both releases and ended SIGNOFF PASS for each configuration (release 1.1: 31 checks,
record 18 of 18, faults 5 of 5; release 1.2: 31 checks, record 18 of 18, every figure equal to Q9's). Run
S19, `signoff run signoff/dewarp_surround.toml --release` on that checkout, passed the release bars, and
run S20, `signoff run signoff/dewarp.toml --release`, passed release 1.1's bars again with every fault
planted (7 of 7).

The ECO's hand-off views do not pass `make eco-views-check`, so S18's `make signoff` ended with an error:
the abstract, the port lists and the timing models of all three corners pass, but the final netlist with
the hand-off SPEF and SDC reads setup 12 to 33 ps above the sign-off run (limit 10 ps) in 6 of its 12
pairs of mode and corner (func and mbist at typical and fast, on `out_ready` to
`u_warp.u_output.fill_level[3]`; shift and capture at slow, on `rst_core_n` to a reset pin), all paths
whose budgets count from the clock's mean arrival; hold agrees within 1 ps everywhere. Release 1.2 is
therefore **not signed off** as a whole: both sign-off configurations pass, and the views check stays open
(listed below). Release 1.1 (commit `1dd10b5`) stays signed off as it was.

Changes from release 1.1 to 1.2:

- `BORDER_COLOR`, reset to zero by `rst_core_n` alone, used without a shadow by the sampler (absent
  cores), the locator (absent samples) and the warp (pixels outside the grid); an ended window's
  unsampled rows stay black. Every value has the new color from the first window whose `pix_sof` is
  accepted after the write's `reg_ack` (Dewarper Interface, sections 4.2 and 5).
- The layout adds 543 cells and moves none: 40 register flops (30 color bits, 10 absent flags of the
  sampler) with the decode from the resynthesized netlist, one AND-OR gate at each changed D pin, 32
  gates at the locator's sample value, 18 new clock, reset and scan enable leaves beside full ones, and
  the repair of the new nets. The chains take the new flops in their snake and hold 1,143 to 1,144 flops.
  The early equivalence check, the failed attempts and their fixes are in `runs/15_surround_eco.rst`.
- The bench sets a color in its frame, windows, span, fold, resets and registers runs, still 11 runs
  (Design Review, section 2, cases E1 to E5).
- `make fourstate-netlist` runs the four-state reset check on a routed netlist (release 1.1's and the
  ECO's).

The table holds release 1.2's targets against run Q9 (`runs/15_surround_eco.rst`), beside release 1.1's figures of S16.

| Target | Required | Release 1.2 | Release 1.1 (S16) | Source |
|---|---|---|---|---|
| Setup, slow corner, all modes | >= +0.425 ns (S16 less 50 ps) | +0.475 ns (func, mbist) | +0.475 ns | Q9, slack; goals |
| Hold, every mode and corner | >= +0.107 ns (S16 less 50 ps) | +0.108 ns (every mode, fast) | +0.157 ns | Q9, slack; goals |
| Cells added | <= 600; none moved | 543 added, 6 removed (hold cells of replaced scan links), 0 moved, 0 resized; 1,069 nets rerouted | - | Q9, frozen; goals |
| Pins, pin order, outline, placement, clock tree | unchanged but the listed cells | unchanged; 40 new sinks and 18 new leaf buffers listed | - | Q9, frozen |
| Frame time, reference lens map | 2,450,463 cycles | 2,450,463 cycles | 2,450,463 cycles | Q9, bench and gate-level runs; goals |
| Static IR drop on the power workload | <= 1.6 % a rail | VDD 0.572 % (6.86 mV), VSS 0.566 % (6.80 mV); maps `runs/ir_eco_*.png` | VDD 0.567 %, VSS 0.564 % | Q9, ir; `make eco` maps |
| Power on the workload | recorded | 122.7 mW, 61.2 mW of it in the macros (typical corner, an estimate for the idle ports) | 122.4 mW | Q9, power |
| Cells, utilization | - | 71,937 placed, 58.1 % | 71,400, 57.9 % | Q9, placement |
| Scan | 8 chains within one flop, flushed on the final netlist | 1,143 to 1,144 flops, all 8 intact | 1,138 to 1,139 | patch log; `make eco-checks` |
| Self-test (March C-) on the final netlist | passes; finds stuck cells | passes from all ones and three random starts; macros 12 to 15 fail with stuck cells, 0 to 11 pass | same | Q9, gatesim; `make eco-checks` |
| Four-state run on the final netlist | no control output unknown after reset | none | none | `make eco-checks` (`fourstate-netlist`) |
| Equivalence with the patched RTL | proved | equiv 6 of 6, rtl 7 of 7 (584 points on random cycles), `make eco-equivalence` proves all 9,163 flip-flops and latches (31,180 register points) | see release 1.1 | Q9, equiv and rtl; `make eco-equivalence` |
| Coverage, mutants | >= 90 %; >= 85 % and 70 % | 98.68 % lines, 97.87 % branches; 93 %, 75 % | 98.67 %, 97.85 %; 93 %, 75 % | Q9, coverage and mutants |
| Port register skew, clock slew | <= 0.5 ns; <= 150 ps | 0.226 ns; 121.0 ps | 0.156 ns; 121.0 ps | Q9, clocks |
| Routing, DRC, LVS | clean; no marker; clean | clean, 4.75 m of wire; 0 markers of the main rules; 13 of 13 | 4.59 m; 0; 13 of 13 | Q9, routing, drc and lvs |
| Hand-off views | built by make and read back | **not met**: abstract, port lists and the models of all three corners pass; the netlist with SPEF and SDC passes 6 of 12 mode and corner pairs and reads setup 12 to 33 ps above the sign-off in the others (limit 10 ps) | passed (S16) | `make eco-views-check` after Q9, run with `-k` |
| Bench time | <= 40 s | 42 s in Q9's bench check (11 runs); see release 1.1 for this machine's repeats | see below | Q9, bench |

What stays open in release 1.2:

- `make eco-views-check` fails in 6 of the 12 mode and corner pairs of the netlist with the hand-off SPEF
  and SDC, whose setup reads 12 to 33 ps above the sign-off run (limit 10 ps), on port and reset paths
  whose budgets count from the clock's mean arrival; the models, the abstract, every hold figure and the
  other six pairs pass. The likely cause, the register that each session takes at the mean arrival after
  the 40 new sinks, was not traced in this release, so `make signoff` ends with an error after both sign-off
  runs have passed.
- The sampler's absent flag without the line match (a hand-made mutant, not one of the sign-off's draw)
  survives the bench: it colors only the zero that a row's first visit writes, which the bench's ended
  windows never leave behind.
- The bench sets a color in one nonzero value besides zero for the warp's site, so a color bit stuck where
  that value also has it is not caught there (the other sites use other values).
- Hold stands 1 ps above the ECO's goal (+0.108 ns against +0.107 ns), on new scan links in the register
  block; the flow's timer reads such links 50 to 60 ps above the sign-off.
- Everything listed open for release 1.1 below stays open for 1.2.

### Release 1.1

Release 1.1 is commit `1dd10b5`, and the block is **signed off** there. Run S16, `make signoff` on a fresh
clone of that commit with an empty `build/`, rebuilt the layout, the hand-off views and the project's
checks from the committed files and ended **SIGNOFF PASS**, with every figure of `runs/signoff.csv`
matching (record, 18 of 18 items; the file was written by run S11 on the layout that S16 rebuilt). The
views check that ends `make signoff` passed as well: the abstract, the GDS, the netlist with the hand-off
SPEF and SDC (every mode and corner within 9 ps of S16), and the timing models, which lie 9 to 10 ps
below the flat analysis at every budgeted port and reset (run V5), so `make signoff` exits without an
error. Run S17, `signoff run --release` on the same checkout, passed the release bars with every fault
planted. Two earlier candidates passed the same sign-off: commit `747b22f` (runs S12 and S13), whose
models failed the views check, and commit `b77e670` (runs S14 and S15), before the bench caught mutant
103. Release 1.0 (commit `b4d11c3`, runs S9 and S10) stays signed off as it was. The RTL is frozen at
commit `a7fbb35` (one later change for the review of `TRIANGLES` leaves the netlist unchanged), and the
layout outline at `a3cabc9`. The runs are listed in `runs/README.rst`; release 1.1's are recorded in
`runs/11_clock_spread.rst`, `runs/09_views_bounded.rst`, `runs/10_bench.rst`, `runs/13_value_queue.rst`,
`runs/14_bench_time.rst` and `runs/12_release_1_1.rst`. Later commits change documents only.

Changes from release 1.0 to 1.1:

- The clock tree stage moves the trees' trunk buffers out of the memories' pin strips and pads clock
  buffers by drive strength: the peak clock buffer power density along the pin sides fell from 146.0 to
  51.3 mW/mm2 (runs C1 to C4).
- The routing stage defines the scan modes' scenes before its extraction. Before, their routed hold
  repair saw pin loads alone (found in run C1).
- The hand-off SPEF is extracted as the sign-off extracts, with the technology LEF's cut resistance (the
  layout database carried a tenth of it), and each mode's SDC gives the analysis type. The final netlist
  with the hand-off SPEF and SDC now gives every mode's and corner's worst setup and hold within 9 ps of the
  sign-off run, and `make views-check` fails beyond 10 ps (run V3).
- The timing models are aligned to the flat analysis. As written, a model referred its output arcs to the
  latest or the earliest register, where the budgets count from the mean arrival, and left the 5 % derates
  and the common clock path's credit out (runs V4 and V5). Each model's tables are now scaled by the
  derates, its clock tree arcs give the mean register arrival, and each port's arcs are moved to 10 ps
  below the flat slack under the budgets. `make views-check` compares every budgeted port and reset with
  the flat analysis and fails where the model promises more than the flat figure or 50 ps less.
- `scan_in[0]` is timed against `clk_reg` in the functional and self-test modes, as the timing models
  relate it, since its first flop is a register port flop there.
- The bench's windows run samples its first window with a calibration whose last four cores of each row
  lie 3 to 4 px low, on the next row's first line, as the calibration entry allows. The span run samples
  a window with the same calibration under the quarter map and catches mutant 103 (runs B3 and B4,
  `runs/13_value_queue.rst`). Five runs load their calibration while the window streams in, which takes
  3.3 % off the bench's simulated time (runs B5 and B6, `runs/14_bench_time.rst`).
- The drop maps carry their scale in mV, the taps and the memories' outlines; the layout picture labels
  each memory by unit and bank. `make clock-density` bins the clock tree's power.
- The kit's extra DRC rules ran on the layouts of both releases (runs X3 and X4): no marker.

The table holds the targets against the measured results of S16, whose layout figures equal those of S11, S12 and S14.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner, all modes | 120 MHz (8.333 ns), slack >= 0 | +0.475 ns (func, mbist); release 1.0 +0.409 ns | S16, slack |
| Hold, every mode and corner | slack >= 0 | +0.157 ns (every mode, fast); release 1.0 +0.109 ns | S16, slack |
| Frame time, reference lens map | <= 2,500,000 cycles | 2,450,463 cycles | S16, bench `+test=frame` and gate-level runs |
| Static IR drop on the power workload | <= 1.6 % a rail (2 % at 1.25 times the power) | VDD 0.567 % (6.81 mV), VSS 0.564 % (6.77 mV); 0.709 % at 1.25 times | S16, ir; maps of S11 in `runs/ir_*.png` |
| Power on the workload (`+test=virus`) | recorded | 122.4 mW, 61.2 mW of it in the macros (typical corner, an estimate for the idle ports) | S16, power |
| Hot spots of the drop | named and cleared | largest excess over the surroundings 0.82 mV (0.92 mV in release 1.0, 1.43 mV before the grid changes) | runs W2, G3, C4 and S11, `runs/11_clock_spread.rst` |
| Clock buffers at the memories' pin sides | spread | peak clock buffer power density 51.3 mW/mm2 in 20 um bins of the 60 um pin strips (146.0 in release 1.0); no trunk buffer in a strip | run C4, `make clock-density` |
| Cells | about 33,000 planned; ceiling 66,000 | 52,799 without buffers and ties; 55,608 synthesized; 71,400 placed with tree and repair | S16, size and placement |
| Macros | 16 | 16 in four tiers | S16, macros |
| Utilization and aspect | 56 % near 1.4:1 at freeze | 57.9 % final; 1.387 | S16, placement; floorplan stage log |
| Global route | no overflow | none after the stage's last route | global route stage of S16's `make signoff` |
| Hit path | <= 20 cycles | 15 cycles | `make unit-back_end` |
| Scan | 8 chains within one flop, flushed | 1,138 to 1,139 flops, all 8 intact in the placed and the final netlist | `make scan-flush` in S16's `make signoff`; `make scan-flush SCAN_NETLIST=build/flow/6_final.v` on the same layout |
| Four-state run | no control output unknown after reset | none | `make fourstate` |
| Self-test (March C-) on the final netlist | passes in simulation | `BIST_RESULT` 0x0000FFFF, from all ones and three random starts | S16, gatesim: `+test=bist` on the final netlist |
| Self-test finds a stuck cell | faulty macros fail, good ones pass | macros 12 to 15 fail, 0 to 11 pass, on the RTL and on the final netlist | `make bist-fault`; `make bist-fault-final`, both in S16's `make signoff` |
| Hand-off views | read back; bounded by the sign-off | LEF and GDS equal to the DEF at all 175 pins; final netlist with the views within 9 ps of the sign-off in all 12 pairs of mode and corner; timing models 9 to 10 ps below the flat analysis at every budgeted port and reset, in setup and hold, at all three corners | `make views-check` in S16 (runs V3 and V5) |
| Band crossings (review case R4) | within the tracks | east 163 nets of 470 tracks, west 421 of 624 | `make crossing-count` in S16's `make signoff` |
| Port register skew | <= 0.5 ns (0.6 ns `clk_reg`) | 0.156 ns | S16, clocks |
| Clock slew | <= 150 ps | 121.0 ps | S16, clocks |
| Routing | Metal1 to Metal5, no open or short | clean, 4.59 m of wire | S16, routing |
| DRC, LVS | no marker; clean | 0 markers of the main rules; 0 of the extra rules (X4); 13 of 13 | S16, drc and lvs; run X4 |
| Equivalence with the RTL | proved | every register proved by `make equivalence`, on the final netlist of S14 and S16 too; the sign-off's own check leaves 704 points to random cycles on this machine (584 in S11 and S12 on the earlier one) | S16, rtl; run E1; `make equivalence` on S14's final netlist, which S16 rebuilt unchanged |
| Coverage | >= 90 % lines and branches | 98.67 % and 97.85 % | S16, coverage |
| Mutants | >= 85 % all, >= 70 % control | 93 %, 75 % (mutant 103 caught by the span run) | S16, mutants |
| Bench time | <= 40 s for all runs on RTL | **not met on this machine**: 64.0 s by the middle of three repeats of each run on the idle machine, before five runs' calibration loads moved behind their windows (3.3 % less simulated time since), 41 s of it in the three whole frames of `frame` and `windows`; 30.9 s for the bench of run B1 on the earlier, faster machine (B2) | runs B2 and B5 (`runs/10_bench.rst`, `runs/14_bench_time.rst`); S16, bench |

What is left out or open:

- The configuration leaves out the kit's extra DRC rules and its density rules. Runs X3 and X4 ran the extra
  rules on the layouts of both releases and left no marker. Run X2 ran the density rules on the layout of
  release 1.0: 12 minima fail (96 markers), since the block carries no fill; the chip's fill must add it
  (Dewarper Integration Notes, section 9).
- The sign-off's own comparison with the RTL leaves some next states to 64 random runs of 20,000 cycles:
  586 points in runs S4 to S7, 583 in S8, S9 and E2, 584 in S11 and S12, all in product and four-term sum
  registers, since synthesis builds every product in radix-4 digits and the check's sweep finds nothing
  inside them to match. On this machine S14, S15 and S16 printed 704, the same points each time, on the
  netlist of the same layout, and 18 of them lie in registers outside that list (`u_locator.base_y`,
  `u_locator.u_quads.sample_store`, `u_warp.u_source.head`); a clean run on a third machine printed 713
  for release 1.0. The count thus follows the machine, and why was not established (the check's stated
  limits are conflict counts, not times). `make equivalence` proves all 9,109 flip-flops and 14 clock gate
  latches register by register, these included, on the placed and on the final netlist (run E1,
  `runs/07_equivalence.rst`), and passed on S14's final netlist, which S16 rebuilt unchanged. The sign-off's note stays, since its check does not take that proof. The
  specification lists the registers in section 13.
- Five control mutants and two others survive; the specification gives the reason for each (section 10.3).
  Mutant 106 (a self-test that never reads) is caught by the project's own check `make bist-fault`,
  which the sign-off bench may not do, since it may not reach inside the design. The control mutants stand
  at 75 % against their bar of 70 % (run B3).
- Two of the six named VDD hot spots gained excess over their surroundings with the spread clock buffers
  (VDD-3 0.53 to 0.58 mV, VDD-6 0.38 to 0.41 mV), less than the measure's scatter between two layouts of
  the same scripts (0.16 mV), while the worst drop fell on both rails. The die's strongest clock bins are
  still single trunk buffers, now in the bands (`runs/11_clock_spread.rst`, section 3).
- The timing models are aligned to the flat analysis with the same netlist, SPEF and SDC that the views
  check reads, so at the budgets' driver and load that check agrees by construction and shows that the
  models are written, aligned and read as intended. One probe at the slow corner, with stronger drivers
  and five times the output load, found them 8 to 11 ps below the flat figure (run V5). They were aligned
  in `func` alone, and their clock tree arcs were not tried in a chip timed with propagated clocks.
- The bench runs take about 64 s on this machine (run B5), above the specification's 40 s. The bench
  before the span run's quarter map took 53.9 s here and 30.9 s on the earlier machine (run B2). The
  simulator spends 67 % of its time in the design and under 2 % in the testbench's own code, and the
  three whole frames that `+test=frame` and `+test=windows` must carry take about 41 s alone, so the
  bound cannot be met here without dropping a whole frame. The sign-off's bench check notes the time
  and passes.
- Power activity comes from a simulation without cell delays, so glitch power is left out, and the power
  of idle macro ports is an estimate from the typical Liberty (31 mW added).
- The design has 1.6 times the planned 33,000 cells, which is why the die is larger than the plan's
  2.50 x 1.79 mm (`runs/04_cell_count.rst`). The locator's parameter `TRIANGLES` builds at 1 and 2. At 1
  the block has 52,006 cells but takes 2,759,287 cycles a frame, above the goal, so 2 is built. Value 3 would
  need a second read port on a calibration bank. At 1 the bench's fold run fails, since its expected rows
  follow the walk at 2, and nothing keeps the build at 1 tested.
- The flow's own extraction still takes the platform's reduced cut resistance, so its slack reads up to
  0.15 ns above the sign-off's at the slow corner; the setup margin of 0.4 ns covers that.
- No capture was simulated and no test patterns were generated.

## Using the repository

The project needs the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, Verilator, KLayout with its Python module, OpenROAD for pictures and
extraction, OpenSTA (`sta`) for the views check, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j 5 test` | the model's self-test and bank check, the failing cases of the floorplan check, of the scan swap, of the chain check with a lockup latch, of the global route overflow check and of the register activity tables, the unit benches, the self-test against stuck cells, the extra bench runs (`make bench-extra`, and `make bench-extra-test` failing on an unknown run), and `signoff run --only lock,design,bench,mutants,coverage`; the test command of CI |
| `make ci-flow` | synthesis through placement with scan and spare islands, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan, scan and spare check, and that check failing on the placed DEF without island 0 and under a reach of 100 um and a share of 1 % (`check-spares-test`) |
| `make check-spares-final`, `make check-trunk-final` | the final layout against the spares' reach (every row site), share, wholeness and outputs, and its clock trees against the memories' 60 um pin strips (no trunk cell in one); `make check-spares-final-test` shows the first failing as `check-spares-test` does, and `make check-trunk-test` the second with a trunk buffer moved into a strip |
| `make equivalence` | the placed netlist proved equal to the RTL at every output and macro pin, and every register's next state proved against the word-level netlist of synthesis; `EQUIV_NETLIST=build/flow/6_final.v` proves the final netlist, and `make equivalence-test` shows both jobs failing on a faulty product register |
| `make flow` | the whole layout to `build/flow/6_final.gds`; the global route stage fails on any overflow, and `make global-route-check-test` shows that check failing on run S6's last route |
| `make views` | LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode and corner in `build/views/` |
| `make views-check` | reads each view back: the LEF and GDS against the final DEF, each corner's Liberty against the port budgets and against the flat analysis at every port (within 50 ps, never above), the netlist with every corner's SPEF and the SDC of that mode and corner, timed in OpenSTA, against the last sign-off run's worst setup and hold (within 10 ps); needs that run's folder |
| `make checks` | the project's own checks: scan flush through all eight chains, four-state run on the RTL and on the final netlist, self-test against stuck cells on the RTL and on the final netlist, band crossing count, idle macro power, trunk cells off the pin strips, the kit's main and extra rules over every gap between two memories (`make seam-drc`); `make checks-test` shows each of them and the views check failing on a bad input |
| `make fourstate-netlist` | the four-state run on a netlist (`FOURSTATE_NETLIST`, by default `build/flow/6_final.v`) with the kit's cell and memory models: every control output and each flop of the control registers in `tests/fourstate/control_registers.txt` known in reset before the first clock edge and after each reset; `make fourstate-netlist-test` shows it failing on a copy with three resets tied inactive |
| `make metal5-use` | the Metal5 that global routing takes over each memory tier and edge strip |
| `make clock-density` | the clock tree's power in 20 um bins over the die and along each memory's pin side, from the final DEF and the last sign-off run |
| `make run-pictures` | the layout picture and the drop maps into `runs/`, from a sign-off run's folder (`SIGNOFF_RUN_DIR`) and a final DEF (`FINAL_DEF`); `make ir-maps-test` shows the maps failing on bad input |
| `make ir-maps`, `make virus-activity` | the drop map of each rail, and the units' power, the occupancy of the locator and sampler and the toggle rates of the arithmetic's operands on the power workload, from the last whole sign-off run, and `python3 scripts/ir_hotspots.py` names the drop's hot spots; `make virus-activity-test` shows the second failing on activity without the divisor |
| `make signoff` | `make flow`, the views, the project's checks, the lockstep comparison, the survivor mutants and the frame power, the whole `signoff run`, then the views check against that run |
| `make register-activity` | every register group's hold share, every clock gate's stopped share and every memory port's access share in the power window and in the reference frame's window, by RTL simulation under the bench (`build/analysis/`); `make register-activity-test` shows the tables refusing bad counts |
| `make power-table`, `make frame-power` | power by unit and class from a sign-off run's instance power (`POWER_SIGNOFF_DIR`), with the memory additions apart, and the final layout's power on the reference frame (and the power workload with `POWER_WORKLOADS="frame virus"`) by gate-level simulation and OpenSTA at the typical corner; `make power-table-test` shows bad tables refused |
| `make macro-power` | the memory additions of the power workload from typical Liberty and the measured access shares; `make macro-power-test` shows a view without read energy and a port without a share refused |
| `make lockstep` | release 3.0's RTL (from `16a87d8`) beside the working RTL under all 12 bench runs, every output port compared at every clock edge, `ID` read data excepted; a run listed in `tests/cases/lockstep_repaired.txt` may differ only from the first cycle of its repaired case on; `make lockstep-test` shows a wrong gate enable and a table one core cycle off failing |
| `make bench-extra` | the testbench's runs zoom, acknowledge, late_window and bist_lines on the RTL, one for each repaired fault, which the sign-off's bench check leaves to coverage and mutants |
| `make register-proofs` | at the RTL freeze `acb557f`, where they run (the repaired units differ from release 3.0's since): each unit whose registers release 4.0 removes or narrows (locator, warp, sampler, calibration store, core values ring, tile cache, sensor ring) proved equal to release 3.0's unit from reset, at its ports and macro pins, one line a unit in `build/proofs/all/register_proofs.log`; `make register-proofs-test` shows the proof failing on an output row counter cut to 9 bits |
| `make release-30-record` | release 3.0's layout rebuilt at `16a87d8` into `build/release_30`: the flow, the sign-off's parasitics by corner, and a synthesis that lists the registers it need not keep |
| `make area-analysis` | standard-cell area by unit and class, the RTL's operators each mapped alone, the synthesized area by the outline rule's count, synthesis's removable registers and the levers (`build/analysis/area/`), of release 3.0's layout unless `AREA_RECORD` names another folder; `make area-analysis-test` shows an unknown master, an unparsed line and a missing DEF refused |
| `make timing-analysis`, `make check-kept-slack` | every hold cell with the endpoint it pads, setup by unit and the kept endpoints, one session a mode and corner (`build/analysis/timing/`), of release 3.0's layout by default; the kept endpoints of `flow/kept_endpoints.txt` timed on the final layout against 1.05 ns, with each unit's counts against release 3.0's; `make check-kept-slack-test` shows the check failing at a bound of 1.5 ns |
| `make check-scan-final` | the final layout's eight chains, lockup latches included, within one flop of each other; `make check-scan-test` shows a latch on the capture clock failing |
| `make survivor-mutants` | the sign-off's surviving mutants planted by hand, each failing its unit bench; `make survivor-mutants-test` shows a harmless patch reported as not caught |

The ECO targets of release 2.1 (`make eco-*`) are those of commit `fbedaf4`.

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files.

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| `model/` | bit-exact reference model, frame-time model, bank check |
| `rtl/` | one module per file; `dewarp.sv` is the top (release 4.0) |
| `tb/`, `tests/` | top-level testbench; unit benches, scan, four-state and stuck-cell benches, generated and failing cases |
| `constraints/` | SDC by clock and interface, one case-analysis file per mode |
| `flow/`, `scripts/` | layout stages as Tcl and Python; the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job, register proofs |
| `signoff/` | sign-off configuration, locked limits, and `pending`: the project's own checks that fail, with their figures |
| `runs/` | run table, records of deciding runs, layout picture |
