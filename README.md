# conwy-drfm

The Verilog image of a frequency-agile radar echo repeater on the Lattice LFE5U-85F (CABGA381).
It captures a 100 MS/s complex IF, identifies each pulse's hop, and repeats it as up to eight echoes with their own delay, Doppler, carrier phase and gain.
The design is documented in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the pin and bank plan in `doc/pinout.rst`, and the review of the plan in `doc/design_review.rst`.

## Build and test

The test command is

    make ci

It lints the RTL, runs the unit tests and the self-checking top-level testbench against the bit-exact model, synthesizes the whole design, packs it for the device, checks the committed pin plan and checks that the planted faults of `mutations/table.csv` are caught.
Its last line is the total `N passed, M failed` of every check, and a check that did not report counts as failed.
`.ci/run` installs what is missing and then runs the same command.

Full-size runs are one target, run outside CI from a clean checkout:

    make release

The Murphi models of the register protocol and of the SRAM controller run with `make model`, which installs `rumur` when it is missing.
The bit-exact model's statistics are made by `python3 -m model.stats --pulses 20000`.

`build/` may be a link to a folder elsewhere (it is never committed).
Every stage is redone when the content of its inputs changes, not their dates.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, `rtl/lib/` the clock-crossing library |
| `sim/primitives/` | the project's simulation models of the ECP5 primitives |
| `model/` | the bit-exact Python model, its floating-point twin and the vector writer |
| `proto/` | the Murphi models |
| `tb/` | the unit testbenches and the top-level testbench (`tb/top/`) |
| `tests/` | unit tests of the model and of the scripts, `tests/cases/` the scenarios |
| `regs/` | register lists, from which `scripts/regmap.py` generates the register file |
| `constraints/` | the generated LPF and the list of clock crossings |
| `flow/` | synthesis and place-and-route scripts |
| `runs/` | records of the runs that decided something |

## Status

This section is rewritten at every landing.

The synthesis and test figures come from `make ci` on a clean checkout of commit `f534d04` (11 minutes 40 seconds on the 15-core machine, 622,252 checks passed, 0 failed). The model's statistics come from `runs/model_stats.md` as committed in `d154824`; the model has changed since only in what a reset does to the equalizer taps, which the statistics do not exercise. The out-of-context figures come from `runs/2026-12-21-ooc.md` (commit `faca0e5` with the flow of that record), and the place-and-route figures from `runs/2026-12-21-pnr-congestion.md`.

### Met

| Item | Figure | Source |
|---|---|---|
| Right hop at 15 dB SNR, 20,000 pulses, 27-sample window | 99.83% (95% interval 99.76 to 99.87%), target 99% | `runs/model_stats.md` |
| Estimator rms error | 51.3 kHz against the Cramér-Rao bound of 49.4 kHz for 27 samples | `runs/model_stats.md` |
| Echo error at -6 dBFS against the floating-point twin | -62.2 dBc worst over 275 cases of input level and gain, target -60 dBc | `runs/model_stats.md` |
| Hop decision time at the pins, top-level case `decision` | 386.4 ns worst, limit 400 ns | `make tb-top` |
| Bit-exact DAC output through the real pins | every compared sample equal in all 31 top-level CI cases, each domain's reset among them | `make tb-top` |
| Planted faults | 11 of 11 caught | `make mutate` |
| Pin plan | 153 pins on banks 0, 1, 2, 3, 6 and 7 at 2.5 V, every port with its pin and I/O standard | `scripts/pinplan.py --check` |
| Protocol models | register protocol in 4 configurations and the SRAM controller pipeline, no error or deadlock | `make model` |
| Synthesis of the whole image | LUT4 equivalents, flip-flops, block RAMs and multipliers in the table below | `make synth` |

| Resource | Used | Device | Plan |
|---|---|---|---|
| LUT4 equivalents (LUT4, 2 per CCU2C, 4 per DPR16X4) | 48,553 | 83,640 | 49,200 |
| Flip-flops | 41,985 | 83,640 | |
| DP16KD | 152 | 208 | 160 |
| MULT18X18D | 125 | 156 | 112 |

### Known issues

Each item gives its reason; the record or document named holds the detail.

1. **Place and route.** The whole image does not route yet. After the register file moved into block RAM the image fills 63% of the logic cells (77% before), but nine attempts on grade 8 with both placers, both routers, a floorplan of the target channels and placement that is not timing-driven all stopped with 16,500 to 21,000 overused wires that no longer fell (`runs/2026-12-21-pnr-congestion.md`, earlier attempts in `runs/2026-12-21-first-pnr.md`). The overuse lies in the short wires and slice inputs around the target channels' multipliers, above all in the parameter engine and the carrier rotator; the record lists the fixes in order. So no routed timing, hold analysis, crossing bound, four-seed run or bitstream exists, and grade 7 has not been attempted. The placer estimated `sys_clk` at 57 MHz, `reg_clk` at 62 MHz, `sram_clk` at 80 MHz and `adc_clk` at 82 MHz.
2. **Units below their out-of-context margin** (a third above their clock, `make ooc`; `runs/2026-12-21-ooc.md`). Grade 8: `hop_table` on `sys_clk` (86 to 98 MHz, below the clock itself: combinational round-robin grant into the block RAM address), the target channel (125 to 133 MHz, one seed of four meets 133.3), `sram_delay` on `sram_clk` (126 to 152 MHz against 177.8), `udp_engine` on `reg_clk` (149 to 156 MHz against 166.7), `snapshot` on `reg_clk` (one seed at 160 MHz). Grade 7 also misses on the capture's `adc_clk`, `pulse_history`, the equalizer chain and `regs_file`. After the equalizer restore (`c5825c0`) one seed of four of the equalizer chain misses 133.3 MHz on grade 8 (133.0 MHz), one capture seed stops on a hold violation of -0.09 ns inside the `meas_clk` synchronizer, and the stamp that `sample_crossing` adds to each word puts a gate between the detector's trailing-edge decision and the crossing register, which `doc/spec/detector.rst` asks to be direct; the capture harness drives the events from registers, so that path is not timed. `target_regs`, which reached 73 MHz on `reg_clk`, was pipelined after that record and reaches 170 to 193 MHz on grade 8, but 141 to 158 MHz on grade 7 together with `reg_bus`.
3. **Estimates exceeded.** 125 multipliers against the plan's 112, because each target channel uses nine (two for the unit vector's Taylor correction). The SRAM controller takes about 3,600 LUT equivalents against 2,500, and the pulse history (2,700) has no line in the estimate; the image as a whole is below the 49,200 estimate.
4. **Minimum pin-to-pin latency.** The stages add up to 86 samples as measured and 92 with the SRAM path's derived worst case, against the plan's 90, so the 1 us targets keep 8 samples of margin instead of 10 in the worst case.
5. **Release runs not done on this commit:** the full-length top-level set (`make tb-top-full`, including the 12 ms range-rate run that covers R1 and the 5 ms SRAM reset), line coverage (94.2% on an earlier tree), the netlist smoke test (2,900 of 2,900 samples equal on the tree of `c5825c0`, not repeated since), the four-state Icarus run (12 passed, 0 failed with the MDIO station, not repeated since), `make ooc` on this commit, four seeds and the bitstream. `make model` was last run on `0155749`'s model in a scratch script at 4 threads, where the `resets` configuration took 319 s, above the 240 s that `mk/model_reg.mk` allows on a loaded machine.
6. **Echoes after a recovery.** The first 11 samples of an echo can still be a code off the model after a crossing gap when a pulse was found while the ADC clock was stopped or sending its test pattern, when a pulse starts less than 15 samples after the stream resumes, or when the live bank was not loaded or was swapped while the crossing was closed (`doc/specification.rst`, "Echoes after a recovery").
7. **Not built or not tested.** The descriptor stream has no test. `SOFT_RESET` keeps the hop table's live bank, which the plan says it clears.
8. **PHY management.** A `reg_clk` reset in the middle of an MDIO write frame leaves the PHY to complete the write with the next frame's preamble ones, so that PHY register must be written again, and the frame after the reset may be lost (`doc/interface.rst`, PHY management).
9. **Power-up.** From configuration until the first `sram_clk` edge the SRAM I/O registers hold 0, so `sram_ce_n`, `sram_we_n` and `sram_oe_n` are low and the data pins are driven while the device clock is stopped; preset I/O registers are the fix.
10. **Protocol hazard.** A commit that lengthens a target's delay can echo old pulses whose hop bank has since been drained and rewritten.
11. **Assumed figures.** The OSCG tolerance (plus or minus 15%), the SRAM device timing and board flight times, and the DELAYF tap (25 ps) are assumptions marked as such in their documents. Trellis does not set DRIVE on 2.5 V pins, so those pins keep the default drive.
12. **Estimator window.** The estimator uses 27 samples (`le` to `le + 26`) instead of the plan's 29, because the two samples before the leading edge are noise when the edge is sharp (`doc/specification.rst`); the hop target is met with it.
13. **Bench weaknesses.** The top-level protocol cases that reset `sys_clk` under a register write do not check each operation's answer, so a refused write would show only as a wrong value later. `clock_loss` passes, but with two more cycles of register access latency it showed one stray DAC word at the reference loss, whose cause in the muting or playback path is not diagnosed.
