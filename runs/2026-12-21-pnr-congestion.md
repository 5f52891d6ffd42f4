# Whole image, grade 8: routing congestion after the smaller register file

Design: the synthesis of commit `faca0e5` (the register file in block RAM), before the later changes of the same day.
Synthesis: 28,202 LUT4, 9,518 CCU2C, 377 DPR16X4, 41,724 flip-flops, 152 DP16KD, 125 MULT18X18D.
After packing: 53,190 of 83,640 TRELLIS_COMB (63%, against 77% in `runs/2026-12-21-first-pnr.md`) and 41,486 TRELLIS_FF (49%).
Every run used nextpnr-0.11.1, `--85k --package CABGA381 --speed 8 --ignore-rel-clk --timing-allow-fail`, so that an exploratory run can finish; none of them finished routing, so no routed timing, hold or crossing report exists yet.

## Runs

| Run | Placer, options | Placed wirelength | Routing | Last state |
|---|---|---|---|---|
| p1 | static, seed 1 | 623,423 | router2 | 19,263 overused wires at iteration 10, 21,212 at iteration 13; stopped |
| p2 | static, seed 2 | | router1 | 168,653 arcs left after 197,000 iterations, no longer falling; stopped |
| p3 | HeAP, seed 3 | 852,364 (legalised) | router1 | 187,489 arcs left after 159,000 iterations; stopped |
| f1, f2 | HeAP and static, each target's logic constrained to a region of its own | | | legalisation did not end in 20 minutes; stopped |
| a1 | static, seed 1, floorplan | 578,713 | router2 | 18,609 at iteration 8, 19,045 at iteration 10; stopped |
| a2 | HeAP, seed 2, floorplan, `--placer-heap-beta 0.75` | 731,309 | router2 | 55,787 at iteration 3; stopped |
| a3 | static, seed 3, floorplan, `--no-tmdriv` | 525,038 | router2 | 16,560 at iteration 8, 17,136 at iteration 10 |

Later runs used the netlists of later commits of the same day: `f534d04` (runs c, `target_regs` pipelined with 49 instead of 150 DPR16X4, 48,553 LUT4 equivalents) and `dc49022` (runs d, hop table and target requests registered, 49,226 LUT4 equivalents and 43,711 flip-flops), and run e the netlist of a parameter engine with chunk registers (not merged).

| Run | Netlist | Placer, options | Placed wirelength | Last state |
|---|---|---|---|---|
| c1 | `f534d04` | static, seed 3, floorplan, `--no-tmdriv`, `--router2-alt-weights` | 542,308 | 15,390 at iteration 20, still falling by about 150 an iteration |
| c2 | `f534d04` | static, seed 4, `--no-tmdriv` | 586,453 | 19,845 at iteration 9; stopped |
| c3 | `f534d04` | static, seed 5, floorplan, `--no-tmdriv`, `--parallel-refine` | 544,602 | 17,568 at iteration 9; stopped |
| d1 | `dc49022` | static, seed 3, floorplan, `--no-tmdriv`, `--router2-alt-weights` | 562,612 | 17,515 at iteration 13 |
| d2 | `dc49022` | static, seed 1, floorplan, `--router2-alt-weights` | 558,256 | 13,824 at iteration 27 and 12,891 at iteration 38, still falling by about 100 an iteration when this record was written |
| e1 | trial engine on `dc49022` | as d2 | 591,241 | 21,699 at iteration 8, against 19,886 for d2 at the same iteration |

With the alternative weights router2 keeps lowering the overuse past the iterations at which the default weights turn back up, but at 100 to 150 wires an iteration (one to two minutes each on this machine) it would need about a hundred more iterations, and the fall slows as it goes.
The later netlists place with better estimates (d2: `sys_clk` 65.1 MHz, `reg_clk` 88.7 MHz, `sram_clk` 79.9 MHz, `adc_clk` 84.6 MHz, against 57.0, 62.4, 80.4 and 82.5 MHz for p1), because the hop table's grant, the target requests and `target_regs` are now registered.

The floorplan is `flow/floorplan.py`, a `--pre-place` script that places the six block RAMs and nine multipliers of each target channel in a slot of its own (four slots along each of the multiplier rows at y = 34 and y = 58, from x = 40 to the right edge) and leaves every other cell to the placer.
It cuts the placed wirelength by 7%, and by 16% with placement that is not timing-driven, but the router's overuse only falls from about 19,000 to about 16,500 wires and then stops falling.

The placer's estimates after placement (p1) were 57.0 MHz on `sys_clk`, 62.4 MHz on `reg_clk`, 80.4 MHz on `sram_clk` and 82.5 MHz on `adc_clk`; with the floorplan (a3, not timing-driven) `sys_clk` fell to 29.7 MHz.

![cells by unit after placement, p1](img/2026-12-21-congestion-units.png)

The picture shows the unit with most cells in each tile after placement (p1). Red is the eight target channels, which take the right two thirds of the die, interleaved with each other. A cell is given to the unit in front of the first dot of its name, which Yosys takes from the net it drives, so a few cells are shown in a neighbouring unit.

## Where the router fails

`--router2-heatmap` on p1 (iteration 5) and a1 (iteration 9) counts the overused wires by net and by tile.

| Nets | p1 | a1 |
|---|---|---|
| every net | 51,630 | 38,702 |
| the target channels | 25,067 | 10,500 |
| of which the parameter engine (`target_params`) | 7,411 | 3,708 |
| of which the carrier rotator | 4,561 | 1,072 |
| the hop table read data (`ht_rd_data`) | under 200 | 1,645 |
| the timestamp broadcast (`xs_ts`) | 387 | 1,014 |

Without the floorplan the overuse lies in the band y = 48 to 63 across the target channels, around the multiplier row at y = 58; with it, it moves to the upper left (x = 12 to 36, y = 32 to 56), where the other units are pressed together, and to the upper target row.
Most overused wires are the length-2 wires (H02 and V02) and the slice input wires, so the demand is local: too many distinct signals enter the tiles around the targets' multipliers.
The parameter engine multiplexes seven operands of 18 bits into one multiplier and shifts a wide accumulator, and the rotator feeds four multipliers from the unit vector and the sample, so both put many signals into few tiles next to the multiplier rows.

## Fixes, in order

1. The parameter engine's operand multiplexers become shift registers that present the next 18-bit chunk to the multiplier, and its accumulator shifts by a fixed 18 bits, so each multiplier input has one source.
   A first version (not merged) loads three chunk registers only when a step is entered and moves the accumulator down 18 bits between places: every output keeps its value and cycle (`tb/target` and the top-level CI set pass, and a side-by-side bench of the two engines found no difference in 24,000 echoes), the sources behind each multiplier input fall from 124 to 37, but the engine's flip-flops with ten or more sources rise from 99 to 126, each channel gains 110 LUT4 and 122 flip-flops, and its fmax falls from 140 to 144 MHz to 135 to 139 MHz. Run e1 places and routes it with the options of d2: its wirelength is 6% longer and its overuse at iteration 8 is 9% higher, so this version does not help and is not merged.
2. The hop table's read data, the pulse history's read data and the timestamp are registered once per pair of target channels, so each broadcast crosses the die once and fans out locally.
3. The target channels' unit-vector correction uses the top bits of the table value in logic instead of two multipliers, which brings each channel to the seven multipliers of the plan and the image to 109.
4. Datapath registers that never need a reset (multiplier pipelines, sample delay lines) lose it, which frees the slices' reset inputs and lets flip-flops pack with any logic.

Not run: timing after routing, hold analysis (`scripts/hold_check.py`) and crossing bounds (`scripts/cdc_check.py`), which need a routed SDF; grade 7.
