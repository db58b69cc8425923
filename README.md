# Uelzen-D2D

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor, built as a flat hard macro (`d2d`) in IHP SG13G2 at 160 MHz. It
takes a test-die and a reference-die stream of four 12-bit pixels per cycle,
measures the reference's offset per 16-line band and 256-pixel segment by
normalized cross-correlation at 15 integer offsets with a parabolic sub-pixel
fit, resamples the reference with a bicubic filter, and reports test pixels
whose difference exceeds adaptive limits as 64-bit defect records. Eleven
256x48 SRAMs hold the line buffers.

![d2d after the trial global route](runs/layout.png)

## Status

The design is **not signed off**. The RTL is complete at full size and passes
its testbench. The layout is placed on the designed floorplan and has a clock
tree and a trial global route; detailed routing, the GDS and the first whole
sign-off run are the next work. Every open item stands in `signoff/pending`.

The figures below come from commit `3e104a1` and later layout runs on the
130,320-cell netlist (`runs/README.rst` lists each run).

| Target (statement of work) | Measured | Source |
|---|---|---|
| 160 MHz at the slow corner, 5% OCV, 0.19 ns setup uncertainty | placement WNS -0.261 ns, clock tree -0.654 ns, trial global route -1.105 ns | `runs/placement.rst` |
| Hold at the fast corner, 0.05 ns uncertainty | +0.077 ns after the clock tree, -0.071 ns unrepaired at global route | `runs/placement.rst` |
| Throughput 640 Mpixel/s per stream | 640 Mpixel/s (`FIGURE mpixels_per_s`) | bench run `workload` |
| Record latency at most 3 lines + 20 cycles | worst 784 cycles at full rate (bound 788), 1,553 at half rate (bound 1,556) | bench runs `workload`, `partial` |
| Peak fitter within 450 cycles | worst 422 cycles | `peak_fitter` unit bench |
| About 105,000 cells | 130,320 standard cells and 11 SRAMs | `runs/first_synthesis.rst` |
| Outline near 2:1, 63% starting utilization | 3,038.4 x 1,519.6 um core, 63.0% at start | `runs/placement.rst` |
| Pins south in lane order, clock, reset and scan west | met on the placed design | `runs/floorplan_check.rst` |
| Full scan, 16 chains | 16 chains of 1,282 to 1,284 flops | `runs/floorplan_check.rst` |
| Idle power at most 15%, partial load at most 55% of full load | not measured yet | |
| At least 95% of flops behind clock gates | not measured yet | |
| Static IR drop at most 3% | not measured yet | |
| DRC and LVS clean | not run yet | |

Mutant testing catches 25 of 30 drawn mutants against the 26 required; the
five survivors were traced to logic that changes no output and are listed in
`signoff/pending`. Coverage passes its 90% bar.

## Building and testing

The project needs the `signoff` command, which is the sign-off of record, and
the tools that `tools/README.rst` names for synthesis, layout, simulation and
equivalence, together with Verilator, OpenROAD, KLayout, Python 3 with NumPy
and pytest, and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` holds every
built product and is not part of the repository.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
unit testbenches and the model's tests, the layout flow at full size, the
early sign-off run on the placed design and the floorplan check.

Other targets: `make synth`, `make route`, `make views` (GDS, LEF, Liberty,
netlist, SPEF and SDC), `make checks` (the project's own checks) and
`make signoff`. There is one level, so the flat timing of a hierarchy does
not apply.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | top-level and unit testbenches, generated cases, model tests |
| `constraints/` | timing constraints by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names the tools, with their versions |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
