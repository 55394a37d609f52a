# dewarp

`dewarp` is the fiber-bundle image dewarper of a single-use endoscope video processor, one hardened
block in IHP SG13G2. It takes the 512 x 512 RGB window of the demosaic stage on a 74.25 MHz pixel
clock, samples each of up to 4,096 fiber cores at its calibrated center, interpolates the core values
onto a 256 x 256 grid by a walk over the core lattice's triangles, corrects the lens distortion with an
even radial polynomial and streams a 1,024 x 1,024 RGB frame to the display scaler at 120 MHz. It holds
16 SRAM macros and 55,608 standard cells as synthesized.

![Routed layout, 2.71 x 1.95 mm](runs/layout.png)

## Status

The block is **not signed off**. The RTL is frozen at commit `a7fbb35` and the layout outline at
`a3cabc9`. The last whole sign-off run, S6, ran on commit `67b4a80` and ended SIGNOFF OPEN: 28 of the
29 checks that apply passed, and `mutants` stays open in `signoff/pending`:

- `dewarp:mutants:control`: the bench catches 13 of the 20 mutants drawn in control logic (65 %, bar
  70 %); 27 of the 30 drawn over all modules are caught (90 %, bar 85 %). Mutant 106 (a self-test that
  never reads) is caught by the project's own check `make bist-fault`, which binds a stuck cell into the
  tile macros' model; the sign-off bench may not reach inside the design, so it does not count there.

Run M1 then ran the bench and mutant checks on the RTL with two more bench runs, `+test=ignored` and
`+test=assertion`. The bench catches 14 of the 20 control mutants (70 %) and 28 of the 30 over all
modules (93 %), so the pending row is gone, and the specification (section 10.3) gives the reason for
each survivor. No whole sign-off run has been made with the new bench yet.

Run S7, `make signoff` on a fresh clone of commit `7f906ce`, rebuilt the layout from the committed files
and ended the same way, with all 16 recorded figures equal to `runs/signoff.csv` (29 checks passed, mutants
open). The runs are recorded in `runs/03_signoff.rst` and `runs/README.rst`. The layout did not change from run
S4 (commit `52bf268`) to S6, and both gave the same figures. The table holds the targets against the
measured results; "S6" is that run, and the project's own checks ran on the layout that it checked, with
the command named. W2 is a power and IR run on the same layout with the present power workload
(`runs/06_power_workload.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner, all modes | 120 MHz (8.333 ns), slack >= 0 | +0.084 ns (func, mbist) | S6, slack |
| Hold, every mode and corner | slack >= 0 | +0.078 ns (shift, fast) | S6, slack |
| Frame time, reference lens map | <= 2,500,000 cycles | 2,450,463 cycles | S6, bench `+test=frame` and gate-level runs |
| Static IR drop on the power virus | <= 1.6 % a rail | VDD 0.862 %, VSS 0.870 % (10.4 mV); on the present virus 0.905 % and 0.911 % (10.9 mV) | S6, ir; maps in `runs/ir_*.png`; W2 for the present virus |
| Power on the virus (`+test=virus`) | recorded | 116.3 mW, 61.6 mW of it in the macros; 122.1 mW on the present virus | S6, power (typical corner); W2 for the present virus |
| Cells | about 33,000 planned; ceiling 66,000 | 52,799 without buffers and ties; 55,608 synthesized; 68,805 placed with tree and repair | S6, size and placement |
| Macros | 16 | 16 in four tiers | S6, macros |
| Utilization and aspect | 56 % near 1.4:1 at freeze | 57.5 % final; 1.387 | S6, placement; floorplan stage log |
| Hit path | <= 20 cycles | 15 cycles | `make unit-back_end` |
| Scan | 8 chains within one flop, flushed | 1,138 to 1,139 flops, all 8 intact, placed and final netlist | `make scan-flush`; `scripts/scan_flush.sh` on `6_final.v` |
| Four-state run | no control output unknown after reset | none | `make fourstate` |
| Self-test (March C-) on the final netlist | passes in simulation | `BIST_RESULT` 0x0000FFFF after 17,920 operations, from all ones and three random starts | S6, gatesim: `+test=bist` in the gate-level check, on the final netlist (`build/flow/6_final.v`, which the check writes again from `build/flow/6_final.def`) |
| Self-test finds a stuck cell | faulty macros fail, good ones pass | macros 12 to 15 fail, 0 to 11 pass, on the RTL and on the final netlist from unknown flops and two random starts | `make bist-fault`; `make bist-fault-final` on `build/flow/6_final.v` of S6 (run V1) |
| Hand-off views | read back, ports within their budgets | LEF and GDS equal to the DEF at all 175 pins; every port within budget in each corner's model; 12 pairs of mode and corner read | V1, `make views-check` |
| Band crossings (review case R4) | within the tracks | east 159 nets of 470 tracks, west 419 of 624 | `make crossing-count` |
| Port register skew | <= 0.5 ns (0.6 ns `clk_reg`) | 0.067 ns | S6, clocks |
| Clock slew | <= 150 ps | 112.9 ps | S6, clocks |
| Routing | Metal1 to Metal5, no open or short | clean, 4.53 m of wire | S6, routing |
| DRC, LVS | no marker; clean | 0 markers of 590 rules; 13 of 13 | S6, drc and lvs |
| Coverage | >= 90 % lines and branches | 98.67 % and 97.69 % | S6, coverage |
| Mutants | >= 85 % all, >= 70 % control | 93 %, 70 % | M1, mutants (S6: 90 %, **65 %**, open) |
| Bench time | <= 40 s for all runs on RTL | **50.0 s** for eleven runs in M1, 35 to 47 s in other runs that day | M1, bench; runs timed one by one |

What is left out or open:

- The configuration leaves out the kit's extra DRC rules and its density rules. Run X1 ran them once on the
  layout of S6: the extra rules left no marker, and 13 density minima fail (97 markers), since the block
  carries no fill; the chip's fill must add it (Dewarper Integration Notes, section 9). The 2,903 markers of the
  main deck inside the kit's memory layouts are not counted by the sign-off.
- The sign-off's own comparison with the RTL proves 8,516 of 9,102 registers' next states and leaves
  the other 586 to 64 random runs of 20,000 cycles (S4 to S7, and run E1 on the same netlist). They are
  the registers loaded from products or from a sum of four terms: the locator's edge products (200 bits)
  and color products (84), the sampler's blend and gain products (66), the warp's interpolation (112)
  and its lens-map products (124). Synthesis builds every product in radix-4 digits and each such sum
  as one adder tree, and no setting gives another form, so the sign-off's sweep finds nothing inside
  them to match with the RTL's operators. `make equivalence` proves all 9,109 flip-flops and 14 clock
  gate latches register by register, these included, and the whole netlist at its outputs and macro
  pins, on the placed and on the final netlist (run E1, `runs/07_equivalence.rst`). So no register
  rests on simulation alone, but the sign-off's note stays, since its check does not take that proof.
  The specification lists the registers in section 13.
- Power activity comes from a simulation without cell delays, so glitch power is left out, and the power
  of idle macro ports is an estimate from the typical Liberty (31 mW added).
- The design has 1.6 times the planned 33,000 cells, which is why the die is larger than the plan's
  2.50 x 1.79 mm (`runs/04_cell_count.rst`). The locator's parameter `TRIANGLES` builds at 1 and 2. At 1
  the block has 52,006 cells but takes 2,759,287 cycles a frame, above the goal, so 2 is built. Value 3 would
  need a second read port on a calibration bank. At 1 the bench's fold run fails, since its expected rows
  follow the walk at 2.
- Global routing ends one track over on one gcell edge; detailed routing is clean.
- The block's timing models give port slacks 0.02 to 0.31 ns above the flat analysis of S6, and 0.55 to
  0.90 ns at the resets (run V1, `runs/05_views.rst`). The model relates `scan_in[0]` to `clk_reg`,
  whose flop starts chain 0, where the constraints time it against `clk_core` as a crossing.
- No capture was simulated and no test patterns were generated.
- The bench's eleven runs took 35 to 50 s together on this machine, over their budget of 40 s; the nine
  runs that S4 timed at 32.4 s took 41.8 to 43.7 s one by one on the same day (`runs/03_signoff.rst`).

## Using the repository

The project needs the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS is
signed off), the synthesis, layout, simulation and equivalence tools listed with their versions and
steps in `tools/README.rst`, Verilator, KLayout with its Python module, OpenROAD for pictures, Python 3
with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make -j 5 test` | the model's self-test and bank check, the floorplan check's failing case, the unit benches, the self-test against stuck cells, and `signoff run --only lock,design,bench,mutants,coverage` (the test command of CI) |
| `make ci-flow` | synthesis through placement with scan, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the floorplan and scan check |
| `make equivalence` | the placed netlist proved equal to the RTL at every output and macro pin, and every register's next state proved against the word-level netlist of synthesis; `EQUIV_NETLIST=build/flow/6_final.v` proves the final netlist, and `make equivalence-test` shows both jobs failing on a faulty product register |
| `make flow` | the whole layout to `build/flow/6_final.gds` |
| `make views` | LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/views/` |
| `make views-check` | reads each view back: the LEF and GDS against the final DEF, each corner's Liberty against the port budgets, the netlist with every corner's SPEF and every mode's SDC |
| `make checks` | the project's own checks: scan flush through all eight chains, four-state run, self-test against stuck cells on the RTL and on the final netlist, band crossing count, idle macro power; `make checks-test` shows each of them and the views check failing on a bad input |
| `make ir-maps`, `make virus-activity` | the drop map of each rail, and the units' power, the occupancy of the locator and sampler and the toggle rates of the arithmetic's operands on the power workload, from the last whole sign-off run; `make virus-activity-test` shows the second failing on activity without the divisor |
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
