# Nsanje-BIE

Nsanje-BIE is the back-invalidation eviction engine of one LLC slice. It takes victims from the
slice's tag pipeline, snoops every core that may hold a copy over two credited snoop channels,
collects the answers and any dirty data on two response channels, and writes each line to memory as
one 512-bit beat. While a victim is held, the LLC pipeline can look its address up (MISS, STALL or
HIT in three cycles, hit data in six). Lines sit in nine `fakeregfile_64x64` macros with (72,64)
SEC-DED correction on the read side. A register port on its own 100 MHz clock carries the enables,
the error counters and the March C- memory BIST. The block is one flat level on ASAP7 at 1.0 GHz,
placed 32 times on the die.

<img src="runs/place_e32r.png" width="240" alt="Placed layout, run place_e32r">

Placed layout of run `place_e32r` (137.8 um by 207.4 um, nine macros in two facing columns west of the middle).

The specification is `doc/spec.rst`, the ports and registers are specified in `doc/interface.rst`,
and the findings of the plan's design reviews with their covering tests are in
`doc/design_review.rst`. The protocol model results are in `model/murphi/findings.rst`.

## Status

The block is **not signed off**. The RTL, the testbench and the protocol models are complete at full
size, and the flow reaches placement. Clock tree, routing, GDS and the whole sign-off run are not
done yet. The table below compares the targets with the results measured so far.

The figures come from the RTL of commit 818f2e9 and the runs named, except the bench and mutant figures,
which come from the bench of the commit that adds this README.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | slack at least 0 signed off; at least -50 ps at placement | -24.8 ps at placement (routing not reached) | `place_e32r` |
| Hold at FF | slack at least 0 | -12.8 ps before the clock tree and hold repair | `place_e32r` |
| Sustained intake | at least 500 victims a kilocycle | 500 (victims are offered at exactly that rate) | bench `+test=workload` |
| Lookup answer, uncontended | at most 3 cycles | 3 | bench `+test=latency` |
| Hit data, uncontended | at most 6 cycles | 6 | bench `+test=latency` |
| Synthesized cells | about 50,000 planned, at most 100,000 | 71,978 at `ENTRIES` 32, the size nearest 50,000 | `synth_e32b` |
| Outline | 1.5 times taller than wide | 1.505 (137.8 um by 207.4 um) | `place_e32` |
| Utilization | 52% | 51.8% at floorplan, 54.5% after placement | `place_e32` |
| Cell fill west and east of the columns | within 10 points | 62.7% and 52.8% at detailed placement; 12 points apart in `place_e32` and at global placement | `place_e32r` |
| SLVT share | at most 25% of cells | 20.0% | `place_e32` |
| Signal layers | M1 to M7 | M1 to M7, M8 and M9 supplies only | `place_e32` |
| Scan | full scan, 16 chains | every register a scan flip-flop, chains not stitched | `place_e32` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff --only mutants` |
| Clock insertion and skew | at most 350 ps and 80 ps | no clock tree yet | none |
| Static IR drop at virus power | at most 2.4% | not run | none |
| Memory BIST on the final netlist | passes | passes on RTL only (`+test=regs_bist`) | bench |

Open items are listed in `signoff/pending` and `tb/pending` (where present) and below.

- Placed setup slack is -24.8 ps, inside the -50 ps allowed before routing (`runs/place_e32r.rst`);
  the remaining paths end in the P-vector rows.
- The cell fill west and east of the macro columns is inside the rule by 0.1 point at detailed
  placement and outside it at global placement, where CI checks it (listed as
  `floorplan_side_balance` in `signoff/pending`).
- Not built yet: scan chain stitching, the clock tree, routing, GDS, the hand-off views, the
  grid-only and virus-load drop runs, the power runs, and a whole `signoff run`. `make signoff` does
  not exist yet.
- The protocol models arm a HIT in the resolve cycle and free an entry in the cycle of its last
  accepted write, one cycle earlier than the RTL in both cases, so those two timings are not
  model-checked (`doc/spec.rst`, section 10.3).
- One surviving mutant (the reset value of the collector's outstanding-write count) has no effect at
  the ports, because allocation loads that count; no test can catch it.
- CI takes about an hour, mostly synthesis and global placement, against an aim of 20 minutes.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`,
  Verilator, Python 3 with pytest, and rumur for the protocol models (`apt-get install rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and lock through sign-off, the reference model tests, the floorplan check on a bad input, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | `signoff run signoff/nsanje_bie.toml --only design,bench` |
| `make model` | The Murphi message and pipeline models (about 5 minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | The flow stages, with databases under `build/flow` |

`build/` holds every generated file. Nothing generated by the flow is committed.
