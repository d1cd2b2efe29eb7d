Dictionary memory timing
========================

The dictionary memory is timed alone and together with the four probe lanes, out of context at
67 MHz on the LFE5U-85F, speed grade 8. The read latency is four cycles (``DICT_READ_LATENCY``),
and the ports of every unit are unchanged apart from that.

Pipeline
--------

A read is accepted in the cycle in which ``request_valid`` and ``request_ready`` are both high.
The edges that follow are:

.. list-table::
   :header-rows: 1

   * - Edge after acceptance
     - Register
     - Contents
   * - 1
     - request stage, one per bank
     - read enable and row of the bank
   * - 2
     - block RAM output
     - codeword
   * - 3
     - decoded word register, one per bank
     - decoded word and flags, zero when the bank was not read
   * - 4
     - response register, one per requester
     - word chosen by the return crossbar

The response is seen in the cycle after edge 4.

The request stage exists so that every block RAM address and enable comes from a flop of its own
bank, which the placer can put beside the block RAM. The arbitration, the bank select and the row
select all lie before it. Before this stage was added, the path ran combinationally from a lane's
request register through the arbitration and the heap row adders into a block RAM address.

Writes and the bucket clear go through a write stage of the same depth (per bank write enable,
write row, data and injected flips). The same-word hold and the clear hold are still decided at
the ports. A read accepted in cycle *t* and a write issued in cycle *t'* reach the banks in
cycles *t* + 1 and *t'* + 1, so every read sees the writes in the same order as at the ports. The
write data and flip registers are shared by all heap banks. Only the enables are per bank.

Heap mapping
------------

The heap row is index bits 11-2, and heap word ``4q + r`` is in memory bank
``8 + 4 * (q mod 5) + r`` (banks 0-7 hold the bucket table). The specification gives the rule and
why it is one to one. The row needs no arithmetic at all, so the CCU2C adders of the old row
(index div 20) are gone. The mod 5 residue is still needed for the bank enables.

The arbitration grants at most one read per bucket bank and one per heap class (index bits 1-0).
The row register of a bank is therefore loaded from the row of its class, a five-way AND-OR over
the requesters, and only its enable depends on the residue. The row register loads only when its
bank is read. This keeps Yosys from merging the five equal row registers of a class into one.

The unit testbench records the bank and row at which every heap word of its sweep is written. It
checks the rule for each of the 20,480 words and that no bank row is written twice.

Arbitration and return path
---------------------------

A request waits while a requester ahead of it in the rotating order reads the same table with
equal low address bits (bits 1-0 for the heap, bits 2-0 for buckets). The check is a superset of
a bank conflict and is two LUT levels deep. The ready loop, from a lane request register through
this check and ``request_ready`` back into the lane, is the same logic as before the request stage
was added. A request first in the order is never held, so the wait bound of four cycles stays.

Heap banks 4k + c (k from 0 to 4) all hold words with c in index bits 1-0. An unread bank's
decoded word register is cleared by the flop's synchronous reset, so each heap class is a plain
OR of its five banks and a requester selects from 12 sources (8 bucket banks and 4 classes).

Note that the class OR and the class row select are correct only while the arbitration keeps at
most one read per class. A change back to an exact bank compare must also restore a per-bank
select and row. The unit testbench fails on such a planted arbitration bug.

SECDED decode
-------------

Each bank's decode follows its block RAM output in the same cycle, as on the SRAM macro. The
flags look up a constant table of in-range syndromes, the overall parity is formed as two halves
that meet at the last LUT, and each data bit ANDs one line of each syndrome half decode with the
parity. Synthesized alone, the 64-bit decode has a longest path of six LUTs and no carry chain.
``ecc_ram`` marks its memory ``no_rw_check`` so that Yosys builds no read-first bypass in front of
the decode. Our callers never read the word being written, and simulation flags it.

Commands
--------

The memory and the lane alone, with the project flow::

   flow/ooc.sh dict_memory build/ooc_dict 67
   flow/ooc.sh probe_lane build/ooc_lane 67

Router1 does not converge on the memory or on the wrapper. On the memory after this change it
still had 32,669 arcs to route after 11,000 iterations, and on the wrapper before it 59,775 after
14,000, and we stopped both. The memory's netlist from ``flow/ooc.sh`` was therefore placed and
routed again with router2::

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/ooc_dict/dict_memory.json \
       --out-of-context --freq 67 --placer static --router router2 \
       --report build/ooc_dict/report.json --log build/ooc_dict/pnr.log

The wrapper ``flow/ooc/lanes_dict.sv`` holds four ``probe_lane`` instances on ``dict_memory``,
with the lane inputs, the allocator read port and the write port on its own ports::

   files="$(flow/rtl_files.sh | tr '\n' ' ') flow/ooc/lanes_dict.sv"
   yosys -q -l build/ooc_wrap/synth.log -p "
     read_slang -D FPGA_ECP5 -v $(yosys-config --datdir)/ecp5/cells_bb.v -v flow/ecp5_pads.v \
       $files --top lanes_dict;
     synth_ecp5 -nowidelut -nodsp -top lanes_dict -json build/ooc_wrap/lanes_dict.json;
     tee -o build/ooc_wrap/utilization.txt stat;"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/ooc_wrap/lanes_dict.json \
       --out-of-context --freq 67 --placer static --router router2 \
       --report build/ooc_wrap/report.json --log build/ooc_wrap/pnr.log

The lane alone routes with router1.

Results
-------

"Before" is the tree with a read latency of three and the row as index div 20. The placed and
routed figures of dict_memory before are the ones recorded earlier with that tree (router2). Its
synthesis was repeated and gives the same counts. Every other figure was made by the commands
above on the tree before and after this change.

.. list-table::
   :header-rows: 1

   * - Design
     - Version
     - LUT4
     - CCU2C
     - FF
     - DP16KD
     - Placed (MHz)
     - Routed (MHz)
   * - dict_memory
     - before
     - 8,958
     - 56
     - 2,095
     - 96
     - 76.5
     - 65.17
   * - dict_memory
     - after
     - 8,039
     - 26
     - 2,717
     - 96
     - 70.44
     - 63.76
   * - probe_lane
     - before
     - 1,199
     - 49
     - 450
     - 0
     - 108.61
     - 113.58
   * - probe_lane
     - after
     - 1,201
     - 50
     - 464
     - 0
     - 112.38
     - 114.76
   * - 4 lanes + dict_memory
     - before
     - 13,559
     - 252
     - 3,895
     - 96
     - 54.09
     - not routed
   * - 4 lanes + dict_memory
     - after
     - 12,813
     - 224
     - 4,573
     - 96
     - 71.95
     - 54.20

The lane gains 14 flops for the fourth stage of its read tags. The memory gains about 620 flops
for the request and write stages and loses 919 LUT4 and 30 CCU2C with the row adders. Rewriting the
selects that Icarus rejected changes nothing in the lane and saves 45 LUT4 in the memory
(synthesized alone at a latency of three).

The wrapper's limit moved. Before, it was the request side (49.10 MHz routed, recorded before the
``no_rw_check`` attribute, from a lane request register through the heap row adders into a block
RAM address). After, the worst path is on the read side. The lane alone meets 67 MHz, and the
memory alone and the wrapper do not.

The whole design was placed and routed once with this change (``make pnr SEED=1``, static placer,
router1, 1,188 s of routing). The core clock routes at 59.65 MHz against 50 MHz, where it was
43.35 MHz before. Its worst path is now in the join engine, from a code map block RAM through ten
LUTs (6.42 ns logic, 10.34 ns routing). The other clocks of that run are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Routed (MHz)
     - Constraint (MHz)
   * - clock_tx
     - 94.32
     - 125
   * - clock_sdram
     - 93.36
     - 100
   * - rgmii0_rxc
     - 108.05
     - 125
   * - rgmii1_rxc
     - 123.41
     - 125
   * - usb_clkout
     - 185.70
     - 60
   * - clock_ctrl
     - 78.78
     - 25

Both receive clocks met 125 MHz in the run before this change and miss it in this one. The worst
receive path of port 0 runs through the MAC receive byte index adders (``stored_index``,
``stored_byte``), which this change does not touch. It was not examined further.

Limit after the change
----------------------

Both routed reports end in the same kind of path, from a heap block RAM output through its SECDED
decode into the decoded word register. The memory alone:

.. code-block:: text

   clk-to-q  4.26   4.26 g_heap[25].bank.memory.0.2.DOB12
   routing   6.49  10.75 (8,46) -> (52,45)
   ...       five LUTs of the decode
   setup     0.00  15.69 held_data[25] DI
   5.16 ns logic, 10.52 ns routing

The wrapper:

.. code-block:: text

   clk-to-q  4.26   4.26 dictionary.g_heap[23].bank.memory.0.1.DOB1
   routing   5.90  10.16 (107,46) -> (61,47)
   ...       eight LUTs of the decode
   setup     0.00  18.45 dictionary.held_data[5] DI
   5.70 ns logic, 12.75 ns routing

What limits this path is wire length. The first LUT of the decode sits 44 and 46 columns from its
block RAM, because the placer pulls the decode and its register toward the return crossbar in the
middle of the device. A heap bank is four DP16KD, and every syndrome bit needs data from all four,
so the decode also settles between the four block RAMs of its bank when they are placed apart.
The fix is a placement region per bank that holds its four block RAMs, its decode and its decoded
word register, which belongs to the floorplan. No pipeline register may go between the block RAM
and the decode, because the macro has none.

In the wrapper the same decode is mapped eight LUTs deep, against five in the memory alone. To
see whether the depth matters, we synthesized the wrapper once more with the decode kept as a
module of its own (``read_slang --keep-hierarchy`` and ``setattr -mod -set keep_hierarchy 1
secded_decode*`` ahead of the same ``synth_ecp5``). The decode then stays five LUTs deep, but the
wrapper routes at 52.81 MHz, on the same kind of path with 7.56 ns from the block RAM to the first
LUT and 13.77 ns of routing in all. The depth is therefore not the limit, and we kept the project
flow as it is.

Rates at a latency of four
--------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Latency 3
     - Latency 4
   * - lane testbench, cycles for 2,400 strings
     - 8,428
     - 9,213
   * - cycles per string per lane
     - 14.0
     - 15.4
   * - allocator, quarter new, cycles per miss, seeds 1 to 3
     - 5.91, 6.29, 6.24
     - 6.28, 6.60, 6.57
   * - allocator, clustered A B A B, cycles per miss, seeds 1 to 3
     - 5.01, 4.99, 4.99
     - 5.01, 4.99, 4.99
   * - allocator, quarter new, cycles per hit, seeds 1 to 3
     - 1.00, 1.00, 1.00
     - 1.00, 1.00, 1.00

The commands were ``tb/lane/run.sh`` and ``SEED=n ONLY=rate tb/alloc/run.sh``, the latency 3
column on the tree before this change. The budget of the specification (Budgets, Lanes and
Allocator) still holds: 15.4 of 21.6 cycles per string in a lane, and the allocator at most 71%
loaded on a quarter new.

The full-length runs (``tb/top/run_full.sh``, 60,000 rows a port) at a latency of four all match
the model and send no PAUSE frame:

.. list-table::
   :header-rows: 1

   * - Case
     - Sustained (million/s)
     - Before the heap seal (million/s)
   * - ``line_rate``
     - 9.272
     - 9.414
   * - ``both_ports_new``
     - 9.274
     - 9.279
   * - ``clustered``
     - 9.275
     - 9.447
   * - ``back_to_back``
     - 9.269
     - no seal

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``tb/dict/run.sh``
     - 2,191,882 passed, 0 failed, every heap word on its own bank row
   * - ``tb/dict/run.sh`` on a copy with an exact bank compare in the arbitration
     - 35,100 failed
   * - ``tb/dict/run.sh`` on a copy with the heap write row taken from index bits 10-2
     - 65,963 failed, the first of them in the mapping check
   * - ``tb/lane/run.sh``
     - 31,154 passed, 0 failed
   * - ``tb/alloc/run.sh`` (all cases, seed 1)
     - 601 passed, 0 failed
   * - ``make sim`` (the 39 CI cases against the model)
     - 39 passed, 0 failed
   * - ``make lint``
     - 0 findings
   * - ``iverilog -g2012`` on dict_memory, probe_lane and the wrapper
     - parses and elaborates

Not done
--------

- The memory alone (63.76 MHz) and the wrapper (54.20 MHz) miss 67 MHz after routing, both on
  the block RAM to decode path above. The per-bank placement regions have not been tried.
- The wrapper before this change was not routed, because router1 did not converge and the core
  was needed for the runs after it.
- ``SEED=1 ONLY=rate tb/alloc/run.sh`` fails one check at a latency of four, and ``SEED=2`` fails
  the same check at a latency of three. The check asks for at least one lane read held back
  behind an allocator write, and the rate cases alone do not always make one. The check now runs
  in the two ORD-6 jobs, which reach it on every seed, and CI runs the bench on seeds 1, 2 and 3.
- An earlier version of the commit-pipeline model, which still had a write queue, could not reach
  its write-queue cover at a read latency of four within five minutes. The current model has no
  write queue, as the allocator has none, and passes at latency four (the ordering models note).
