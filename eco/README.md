ECO stage scripts
=================

The scripts in this folder write a functional change onto the final database
of a routed release. The patched RTL is synthesised with the flow's own
script, and the cones of the changed registers and outputs are copied from
that netlist into the start database. New cells are placed with every start
cell locked, hold is repaired in both modes, and only the nets that the
change touched are routed again. These scripts place cells and route every
layer. A change in metal alone has its own scripts, described at the end.

Change description
------------------

A change is described by a Tcl file of `set` statements, which `ECO_CHANGE`
names. Release 1.2's counter hold is written this way in
`tests/cases/counter_hold_change.tcl`.

| variable | contents |
|---|---|
| `change_prefix` | prefix of the new cell and net names (new flops keep their register names) |
| `change_registers` | existing registers whose next state changes |
| `change_outputs` | output ports whose cone changes |
| `change_new_flops` | each new register with `leaf` (the flop whose cell and clock leaf it takes), `chain` (the scan chain that it joins) and `after` (the flop that it follows there) |
| `change_new_inputs` | each input port that the start design does not read, with `buffer` (the port whose input buffer is copied) |

The chain of a new flop must be of the same clock as the chain of its leaf
flop. A port that a cone reads but the start design does not read stops the
netlist stage unless it is listed as a new input.

Running a change
----------------

Every stage is started from the top of the repository and reads these
variables:

| variable | value |
|---|---|
| `BUILD_DIR` | build folder of the change, with `lib/` as the flow's build has it and the patched netlist `synth.v` |
| `THREADS` | threads of each OpenROAD session |
| `ECO_START` | final database of the start release |
| `ECO_START_CHAINS` | scan listing of the start release |
| `ECO_CHANGE` | change description |

The stages run in this order, each saving its database in `BUILD_DIR`:

```
python3 eco/cones.py $BUILD_DIR/synth.v $BUILD_DIR/eco_cones.tcl $BUILD_DIR/eco_cones.txt
openroad -no_init -no_splash -threads $THREADS -exit -log $BUILD_DIR/logs/netlist.log eco/netlist.tcl
openroad -no_init -no_splash -threads $THREADS -exit -log $BUILD_DIR/logs/place.log eco/place.tcl
openroad -no_init -no_splash -threads $THREADS -exit -log $BUILD_DIR/logs/shift_hold.log eco/shift_hold.tcl
openroad -no_init -no_splash -threads $THREADS -exit -log $BUILD_DIR/logs/route.log eco/route.tcl
openroad -no_init -no_splash -threads $THREADS -exit -log $BUILD_DIR/logs/fill.log eco/fill.tcl
```

The route stage starts `eco/detailed_route.tcl` in sessions of its own.
Extraction and the GDS of the result use the flow's scripts
(`flow/final.tcl`, `flow/gds.py`), and `eco/image.py` marks the new cells on
the layout picture.

Changes in metal alone
----------------------

A change that only wires spare cells is described by a Tcl file of its own,
which `ECO_CHANGE` names as well. Revision C is written this way in
`tests/cases/revision_c_change.tcl`.

| variable | contents |
|---|---|
| `change_prefix` | prefix of the new nets |
| `change_candidates` | nets that the change might tap, each with what it carries, for the slack table |
| `change_spares` | each spare by name (`spare_<column>_<row>_<cell>`) with its pins and the nets they take |
| `change_moves` | pins of existing cells, `instance/pin`, each with the new net it moves to |

Every input of a used spare must be named, so that none is left on its tie
net. The stages run in this order from the top of the repository, with
`BUILD_DIR`, `THREADS`, `ECO_START` and `ECO_CHANGE` set as above:

```
openroad -no_init -no_splash -threads $THREADS -exit eco/metal_candidates.tcl
openroad -no_init -no_splash -threads $THREADS -exit eco/metal_netlist.tcl
openroad -no_init -no_splash -threads $THREADS -exit eco/metal_route.tcl
openroad -no_init -no_splash -threads $THREADS -exit eco/metal_taps.tcl
```

`metal_candidates.tcl` reads each candidate's slack in the start release's
extraction at SS and the slack left under a tap's load
(`metal_candidates.txt`). `metal_netlist.tcl` wires the spares, creates no
instance, and writes `7_1_metal.odb`, the nets that it made or reconnected
(`eco_rerouted_nets.txt`) and the spares used and left in each group
(`metal_spares.txt`). `metal_route.tcl` routes those nets alone in sessions
of its own (`metal_route_held.tcl`), in which every other net is a special
net, copies their wires back and checks them again with every net regular.
It keeps the fill and fails if any wire outside the listed nets differs from
the start. It writes `7_6_route.odb`, `6_final.odb` and `6_final.def`.
After extraction, `metal_taps.tcl` reads the candidates' slack again
(`metal_taps.txt`), and `eco/metal_image.py` marks the used spares and the
rerouted nets on the layout picture.

`eco/revc.mk`, `eco/design.json`, `eco/revision_c.patch`,
`signoff/yamuna_txll_revc.toml` and `tests/faults/revision_c.sh` ran
revision C on release 1.3's database. Release 1.5 carries revision C in its
RTL and is a new layout, so make no longer includes them. They run at commit
63d2143 (`git checkout 63d2143 && make signoff`), where the bench patch was
`eco/revision_c_bench.patch`.
