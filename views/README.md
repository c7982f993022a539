# Adapazari-MBIST hand-off views

These are the block's views for chip integration. Release 1.1's views are in
`views/1.1/`, generated from release 1.1's final database by `make handoff`
(`build/handoff/`) and copied there by `make views VIEWS_DIR=views/1.1`.
Release 1.3's views (register map revision 2), in this folder, are
generated from the ECO's final database by `make eco-handoff`
(`build/eco/handoff/`) and copied here by `make eco-views` (run r27); the
build of run r28 gave the same files.
Release 1.2's are those of commit fa8ac8d. None is edited by hand. The
Liberty and LEF files name their generator in their first line. The pin
order is a plain CSV file and carries no comment, and its generator is
named below.

| File | Content | Generator |
|---|---|---|
| `mbist.lef` | abstract: size, signal pins, supply pins, obstructions | `flow/handoff_abstract.tcl` (write_abstract_lef) |
| `mbist_pins.csv` | pin order along the edges | `scripts/pin_order.tcl` |
| `mbist_MODE_CORNER.lib` | timing model for max paths | `flow/handoff_model.tcl` (write_timing_model) |
| `mbist_MODE_CORNER_early.lib` | timing model for min paths | `flow/handoff_model.tcl` and `flow/handoff_liberty.py` |

The models cover mode func at the slow, typ and fast corners and mode shift at
the slow and fast corners. The GDS, netlist, parasitics of each corner, the
constraints of each mode and corner, the cell-list script and the approved
cell list are built beside them in `build/handoff/` and are not kept here.

## Abstract

The macro is 3417.12 um by 854.28 um. The signal pins lie on the left edge
(Metal3) and on the bottom and top edges (Metal4). The supply pins VDD and VSS
are the block's TopMetal1 stripes. Metal1 to Metal5 and TopMetal1 are
obstructed over the whole outline, so the top joins the supplies from
TopMetal2, which the block leaves free.

write_abstract_lef bounds its obstructions by the block's shapes, which end at
the core's right edge, 10.08 um inside the die. The obstructions are widened to
the die, so that the top routes nothing inside the block's outline.

## Pin order

One row is given for each signal pin, with its edge, its place along that edge
counted from 1 at the origin upward (left and right edges) or rightward (bottom
and top edges), its layer and its centre in um. The supply pins are not listed.

## Timing models

Each model is written in a session of its own with one corner loaded, from
the extracted parasitics of that corner and the sign-off constraints of the
mode, with clocks propagated. The clock pins carry the insertion delay of
test_clk and apb_clk as min and max clock tree paths.

A parent reads both files of a mode and corner, the first for max paths and the
early one for min paths:

    read_liberty -max mbist_func_fast.lib
    read_liberty -min mbist_func_fast_early.lib

The models contain the block's own derates of 5% on cells and nets, early and
late, so the instance of the block is exempted from the parent's cell derates
(`set_timing_derate -cell_delay 1.0` on the instance). write_timing_model
ignores set_timing_derate, so the models are written from copies of the cell
views with their delays scaled by 0.95 and 1.05 and of the parasitics with
their resistance scaled likewise. A Liberty arc holds one delay, so the
clock-to-output arcs of the early model are taken from the min paths and those
of the other model from the max paths. The setup and hold checks of both files
are the same.

The models are written without the driving cells of the constraints, whose
delay write_timing_model would count into every arc, and with the slew that
those driving cells give at each input. The output loads are left out too, as
each clock-to-output arc is a table over the load.

The resets (test_rst_n, apb_presetn) are bounded by a maximum delay that
ignores clock latency. Their setup arcs hold the data path and the recovery
check alone, without the capture clock's latency, and a parent times them with
the same kind of bound.

## Read-back

`make handoff-check` compares the abstract and the pin order with the final
database (pin names, layers, edges, order, size, obstructions), and the models
with flat timing of the final database at the slow and fast corners of both
modes. Flat timing is OpenROAD on the database with the corner's parasitics
and the mode's constraints. Model timing is OpenSTA on a wrapper that holds
the model, with the same constraints. For each input the time at the port by
which data must arrive (setup) or after which it may change (hold) is
compared, and for each output the arrival at the port, both counted from the
clock's edge at its port. The table is written to
`build/handoff/readback/timing.txt` and `timing.csv`.

A port group fails when a port differs by more than 30 ps, which is below the
50 ps hold uncertainty of both clocks, or when a group that the mode times has
no port timed on both sides. The groups are the APB inputs and outputs, the inputs and
outputs of each test bus, the fuse link, the scan ports and the resets.

## Which build the views describe

The views of `views/1.1/` describe one database: the build of the flow of
commit c922b1e (the scripted clock distribution with levels 2 and 3 cut by
span, and the second ECO round that resizes weak drivers and buffers heavily
loaded macro pins), whose final DEF hashes to 94163867a4978894 (sha256
prefix, comment lines left out) and whose netlist hashes to
3b739a2c7973aa61: release 1.1. They were written by run r22, and run r23
wrote the same files from an empty folder. Release 1.0's views (final DEF
e16279c90a8ec2ce) are in the history of this folder.

The views of this folder describe release 1.3, the ECO of revision 2 on
that database (`flow/eco.mk`), whose final DEF hashes to eab926b2e2d1b816
and netlist to 20fc79d6a05765c2.

Sign-off's `rebuilt` check holds each set equal to a rebuild: `views/1.1/`
in `signoff/mbist.toml` and this folder in `signoff/mbist_eco.toml`. `make`
prints the hashes of each stage, so a rebuild can first be compared with
the release stage by stage. Where its final DEF differs, the views that it
builds describe that build and not these.
