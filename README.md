# dewarp

`dewarp` is the fiber-bundle image dewarper of a single-use endoscope video processor, one hardened
block in IHP SG13G2. It takes the 512 x 512 RGB window of the demosaic stage on a 74.25 MHz pixel
clock, samples each of up to 4,096 fiber cores at its calibrated center, interpolates the core values
onto a 256 x 256 grid by a walk over the core lattice's triangles, corrects the lens distortion with an
even radial polynomial and streams a 1,024 x 1,024 RGB frame to the display scaler at 120 MHz. It holds
16 SRAM macros and 55,608 standard cells as synthesized.

![Routed layout, 2.71 x 1.95 mm](runs/layout.png)

## Status

Release 1.0 is commit `b4d11c3`, and the block is **signed off** there. Run S9, `make signoff` on a fresh
clone of that commit with an empty `build/`, rebuilt the layout, the hand-off views and the project's
checks from the committed files and ended **SIGNOFF PASS**: 31 checks passed, three did not apply (no
layout freeze for an ECO, no committed views, no hardened block), and all 18 recorded figures matched
`runs/signoff.csv`. Run S10, `signoff run --release` on the same checkout, passed the release bars with
every fault planted, and also ended SIGNOFF PASS. The RTL is frozen at commit `a7fbb35`, with one later
change for the review of `TRIANGLES` that leaves the netlist unchanged, and the layout outline at
`a3cabc9`. The runs are listed in `runs/README.rst` and recorded in `runs/03_signoff.rst`. The table holds
the targets against the measured results of S9, whose figures equal those of S8 (commit `895bd77`); the
project's own checks ran inside S9's `make signoff`, on the layout that it checked, with the command named.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner, all modes | 120 MHz (8.333 ns), slack >= 0 | +0.409 ns (func, mbist) | S9, slack |
| Hold, every mode and corner | slack >= 0 | +0.109 ns (shift and capture, fast) | S9, slack |
| Frame time, reference lens map | <= 2,500,000 cycles | 2,450,463 cycles | S9, bench `+test=frame` and gate-level runs |
| Static IR drop on the power workload | <= 1.6 % a rail (2 % at 1.25 times the power) | VDD 0.568 % (6.82 mV), VSS 0.572 % (6.86 mV); 0.715 % at 1.25 times | S9, ir; maps of S8, whose drop S9 repeated, in `runs/ir_*.png` |
| Power on the workload (`+test=virus`) | recorded | 122.5 mW, 61.2 mW of it in the macros (typical corner, an estimate for the idle ports) | S9, power |
| Hot spots of the drop | named and cleared | largest excess over the surroundings 0.92 mV, from 1.43 mV before the grid changes | runs W2 and G3, `runs/08_ir_hot_spots.rst` |
| Cells | about 33,000 planned; ceiling 66,000 | 52,799 without buffers and ties; 55,608 synthesized; 72,171 placed with tree and repair | S9, size and placement |
| Macros | 16 | 16 in four tiers | S9, macros |
| Utilization and aspect | 56 % near 1.4:1 at freeze | 58.0 % final; 1.387 | S9, placement; floorplan stage log |
| Global route | no overflow | none after the stage's last route | global route stage of S9's `make signoff` |
| Hit path | <= 20 cycles | 15 cycles | `make unit-back_end` |
| Scan | 8 chains within one flop, flushed | 1,138 to 1,139 flops, all 8 intact in the placed and the final netlist | `make scan-flush` in S9's `make signoff`; `make scan-flush SCAN_NETLIST=build/flow/6_final.v` on the same layout |
| Four-state run | no control output unknown after reset | none | `make fourstate` |
| Self-test (March C-) on the final netlist | passes in simulation | `BIST_RESULT` 0x0000FFFF, from all ones and three random starts | S9, gatesim: `+test=bist` in the gate-level check, on the final netlist (`build/flow/6_final.v`) |
| Self-test finds a stuck cell | faulty macros fail, good ones pass | macros 12 to 15 fail, 0 to 11 pass, on the RTL and on the final netlist | `make bist-fault`; `make bist-fault-final` on the final netlist, both in S9's `make signoff` |
| Hand-off views | read back, ports within their budgets | LEF and GDS equal to the DEF at all 175 pins; every port within budget in each corner's model; 12 pairs of mode and corner read | `make views-check` in S9's `make signoff` |
| Band crossings (review case R4) | within the tracks | east 163 nets of 470 tracks, west 421 of 624 | `make crossing-count` in S9's `make signoff` |
| Port register skew | <= 0.5 ns (0.6 ns `clk_reg`) | 0.165 ns | S9, clocks |
| Clock slew | <= 150 ps | 124.2 ps | S9, clocks |
| Routing | Metal1 to Metal5, no open or short | clean, 4.59 m of wire | S9, routing |
| DRC, LVS | no marker; clean | 0 markers of the main rules; 13 of 13 | S9, drc and lvs |
| Equivalence with the RTL | proved | every register proved by `make equivalence`; the sign-off's own check leaves 583 product bits to random cycles | S9, rtl; run E1 |
| Coverage | >= 90 % lines and branches | 98.67 % and 97.85 % | S9, coverage |
| Mutants | >= 85 % all, >= 70 % control | 93 %, 70 % | S9, mutants |
| Bench time | <= 40 s for all runs on RTL | 36.4 s in S9's bench check; one by one on the idle machine 38.1 s by the fastest of three repeats of each run, 42.3 s by the middle one | S9, bench; runs timed one by one (`runs/03_signoff.rst`) |

What is left out or open:

- The configuration leaves out the kit's extra DRC rules and its density rules. Run X1 ran the extra rules
  once on the layout of S6 and left no marker. Run X2 ran the density rules on the layout of S8: 12 minima
  fail (96 markers), since the block carries no fill; the chip's fill must add it (Dewarper Integration
  Notes, section 9).
- The sign-off's own comparison with the RTL leaves 583 next states, all loaded from products or from a
  sum of four terms, to 64 random runs of 20,000 cycles, since synthesis builds every product in radix-4
  digits and its sweep finds nothing inside them to match. `make equivalence` proves all 9,109 flip-flops
  and 14 clock gate latches register by register, these included, on the placed and on the final netlist
  (run E1, `runs/07_equivalence.rst`); the sign-off's note stays, since its check does not take that proof.
  The specification lists the registers in section 13.
- Six control mutants and two others survive; the specification gives the reason for each (section 10.3).
  Mutant 106 (a self-test that never reads) is caught by the project's own check `make bist-fault`, which
  the sign-off bench may not do, since it may not reach inside the design.
- The bench is at the edge of its budget: 38.1 s by the fastest repeat and 42.3 s by the middle one on
  this machine, whose timing varies by up to a fifth between repeats of one run.
- Power activity comes from a simulation without cell delays, so glitch power is left out, and the power
  of idle macro ports is an estimate from the typical Liberty (31 mW added).
- The design has 1.6 times the planned 33,000 cells, which is why the die is larger than the plan's
  2.50 x 1.79 mm (`runs/04_cell_count.rst`). The locator's parameter `TRIANGLES` builds at 1 and 2. At 1
  the block has 52,006 cells but takes 2,759,287 cycles a frame, above the goal, so 2 is built. Value 3 would
  need a second read port on a calibration bank. At 1 the bench's fold run fails, since its expected rows
  follow the walk at 2, and nothing keeps the build at 1 tested.
- The clock buffers at the memories' clock pins were padded but not spread: 83 lie within 50 um of the 16
  memories' clock pins, against 84 before, since they drive the pin registers beside each memory.
- The block's timing models read port slacks above the flat analysis (run V1, `runs/05_views.rst`).
- No capture was simulated and no test patterns were generated.

## Using the repository

The project needs the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, Verilator, KLayout with its Python module, OpenROAD for pictures, Python 3
with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j 5 test` | the model's self-test and bank check, the failing cases of the floorplan check and of the global route overflow check, the unit benches, the self-test against stuck cells, and `signoff run --only lock,design,bench,mutants,coverage` (the test command of CI) |
| `make ci-flow` | synthesis through placement with scan, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check |
| `make equivalence` | the placed netlist proved equal to the RTL at every output and macro pin, and every register's next state proved against the word-level netlist of synthesis; `EQUIV_NETLIST=build/flow/6_final.v` proves the final netlist, and `make equivalence-test` shows both jobs failing on a faulty product register |
| `make flow` | the whole layout to `build/flow/6_final.gds`; the global route stage fails on any overflow, and `make global-route-check-test` shows that check failing on run S6's last route |
| `make views` | LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/views/` |
| `make views-check` | reads each view back: the LEF and GDS against the final DEF, each corner's Liberty against the port budgets, the netlist with every corner's SPEF and every mode's SDC |
| `make checks` | the project's own checks: scan flush through all eight chains, four-state run, self-test against stuck cells on the RTL and on the final netlist, band crossing count, idle macro power; `make checks-test` shows each of them and the views check failing on a bad input |
| `make metal5-use` | the Metal5 that global routing takes over each memory tier and edge strip |
| `make ir-maps`, `make virus-activity` | the drop map of each rail, and the units' power, the occupancy of the locator and sampler and the toggle rates of the arithmetic's operands on the power workload, from the last whole sign-off run, and `python3 scripts/ir_hotspots.py` names the drop's hot spots; `make virus-activity-test` shows the second failing on activity without the divisor |
| `make signoff` | `make flow`, the views and their check, the project's checks, then the whole `signoff run` |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files.

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review |
| `model/` | bit-exact reference model, frame-time model, bank check |
| `rtl/` | one module per file; `dewarp.sv` is the top |
| `tb/`, `tests/` | top-level testbench; unit benches, scan, four-state and stuck-cell benches, generated and failing cases |
| `constraints/` | SDC by clock and interface, one case-analysis file per mode |
| `flow/`, `scripts/` | layout stages as Tcl and Python; the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, records of deciding runs, layout picture |
