# Scan chain checks

The radar_detector flow swaps every flop except the synchronizer stages for an SDFH scan flop and
stitches eight chains from `scan_in[i]` to `scan_out[i]` after global placement. Two checks confirm
that the chains in a database work: a structural trace of every chain in OpenROAD, and a shift
simulation of the netlist written from the same database.

## Running the checks

You run both checks on a database with the driver:

```
scripts/scan_check build/flow/3_2_detail_place.odb build/scan/placed
```

The driver takes `ASAP7_USE_VT` and `SCAN_CHAINS` from `flow/settings.mk` unless they are set in
the environment, and it runs OpenROAD with 4 threads. A third argument names a netlist to
simulate instead of the one written from the database. The driver exits with a non-zero status
if either check fails, and it skips the simulation when the chain check has failed. On the
detailed-placement database the chain check takes about 20 s and the simulation about 12 minutes.

| File in the output folder | Contents |
|---|---|
| `scan_chains.log` | OpenROAD log of the chain check |
| `chains.txt` | chain table: chain, length, inversions, first and last flop |
| `chain_order.txt` | every chained flop by chain and position |
| `netlist.v` | netlist written from the database |
| `shift/sim.log` | simulation log |

## Chain check

`scripts/scan_chains.tcl` reads the database named by `CHECK_DB` and writes the chain table to
`CHAIN_TABLE`. From each `scan_in` port it follows the net to the next SI pin, through any buffers
and inverters that repair has inserted, then steps over the flop to its QN net, and stops at a
`scan_out` port. Buffers and inverters are recognized from Liberty, so a repair cell of any name
is followed. Every SDFH stage and every inverter on the way counts as one inversion.

The check fails if any of the following holds:

- a chain stops before a `scan_out` port, forks, loops or ends on another chain's port
- a scan flop is on no chain or on two chains
- the longest chain exceeds the shortest by more than 1%
- a synchronizer or reset synchronizer flop is on a chain, or a chain ends on a synchronizer's
  first stage
- a flop that is not a synchronizer stage has no scan input
- an SE pin is not driven by `scan_enable` through buffers

Synchronizer flops are found by instance name, because every synchronizer and reset synchronizer
in the RTL is an instance named `*_sync`. A flop with an asynchronous set or reset pin is also
taken as a reset synchronizer stage. The first stage of a synchronizer is the flop whose D cone
contains no other flop of the same synchronizer.

## Shift simulation

`scripts/scan_shift` compiles `tests/scan/scan_shift_tb.v` with the netlist in Icarus and shifts a
pattern through all chains at once. The testbench holds `scan_mode` and `scan_enable` high and
both resets released, runs `clk` at 100 MHz and keeps `reg_clk` running at 200 MHz on its own
phase, so that a fault in the scan clock mux would corrupt the shift. Every chain gets its own
pattern, longer than the chain by 128 bits: 64 bits of 0011, 128 pseudo-random bits, and then
pseudo-random runs of 1 to 64 equal bits. The runs keep the functional logic quiet, which makes
the simulation several times faster than with pseudo-random bits throughout. Each `scan_out` must show its `scan_in` delayed by the chain length and
inverted when the inversion count is odd. The simulation fails on any mismatch, on an unknown or
floating value at a `scan_out` after the first pass, and when it cannot compile or run.

The cell models are the kit's RVT Verilog in `$FLOW_HOME/platforms/asap7/verilog/stdcell`, written
at run time to `shift/cell_models.v` with the names of the cells that the netlist uses. The flop
models get a 10 ps clock-to-Q delay in that copy, because the netlist has no delays and a flop
behind more clock buffers, a clock gate or the scan clock mux would otherwise capture its
neighbour's new value. The fakerams, ICGx1, INVx1 and AO22x1 come from `tb/models`.

Icarus is used because it is four-state, so an unknown value at a `scan_out` can be seen. The
simulation time is set mainly by the 25,500 flops that evaluate at each clock edge.

## Faulty inputs

`tests/scan/make_bad_inputs.tcl` writes a faulty copy of a database or netlist, one kind a run,
from the chain order of a good run:

```
BAD_KIND=skip BAD_SOURCE_DB=build/flow/3_2_detail_place.odb \
  BAD_CHAIN_ORDER=build/scan/placed/chain_order.txt BAD_OUT=build/scan/bad \
  openroad -no_init -no_splash -exit -threads 4 tests/scan/make_bad_inputs.tcl
```

| Kind | Output | Fault |
|---|---|---|
| `skip` | `skip.odb` | SI of chain 3 flop 1202 moved to the QN of flop 1200 |
| `crossed` | `crossed.odb` | SI pins of chain 0 flop 1001 and chain 1 flop 2001 swapped |
| `sync` | `sync.odb` | last flop of chain 5 renamed as a synchronizer first stage |
| `enable` | `enable.odb` | SE of chain 6 flop 10 moved to `scan_mode` |
| `inverted` | `inverted.v` | inverter inserted before SI of chain 2 flop 1500 |
| `open` | `open.v` | SI of chain 4 flop 2500 left unconnected |

You check the databases with `scripts/scan_chains.tcl` and the netlists with `scripts/scan_shift`
and the chain table of the good database. Every one of them must fail.
