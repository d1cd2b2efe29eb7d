# Four seeds on 42e2991: nextpnr stops in placement on the fixed gate flop

## What was run

`make seeds` on the working tree of commit 42e2991 (the repairs of the port-level findings and the
fixed core gate flop), in its own build folder, before the release run.

## Result

All four seeds stopped at the start of the annealing refinement that follows the static placer,
so no seed routed and the summary failed all four on the missing report:

```
Info: Strict legalising 42694 cells...
Info: HPWL after legalise: 418242.000000 (delta: 23836.000000)
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 4358, wirelen = 416998
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)
timing summary: 0 passed, 4 failed
```

## Cause and fix

The floorplan binds the gate's falling-edge flop to X123/Y47/SLICEA.FF0 before placement. On
5abe9c2 its D input came straight from the register bus's `core_enable` flop, and seeds 1 and 2
placed and routed with the lock. The repair of the core-side clears made the enable
`core_enable || sequence_gate`, so synthesis put a LUT4 in front of the flop
(`clocks.core_gate.enable_LUT4_Z`), and the packer pairs a flop with the LUT that drives it in
one slice. The placer moved the pair's LUT and then tried to bind the flop a second time beside
it, which the locked flop's slot refused. The DCCA itself sat on X123/Y46/RDCC0 in both netlists.

The enable is now a ctrl flop (`core_gate_open` in the reset sequencer), registered from the
request, so the gate flop again takes its D from a flop and has no LUT to pair with. The
sequence counts the core sides as stopped from the request, not from the registered gate, so it
never takes a clock it is opening as stopped. The gate opens and closes one ctrl cycle later than
before, and the reset sequencer bench waits for that before it checks that the gate has closed.
