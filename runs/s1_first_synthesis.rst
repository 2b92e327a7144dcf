S1: first synthesis and the tracker depth
=========================================

The whole RTL was synthesized hierarchically with ``TRACKER_DEPTH`` at the planned 16, with the flow's cell set (LVT first,
then SLVT) at the slow corner, to count cells by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - tracker
     - 26,500 (14 entries)
     - 63,226 (16 entries)
   * - engine without tracker, filter and cache
     - 10,000 with filter and cache
     - 21,319
   * - snoop filter
     -
     - 3,238
   * - line cache
     -
     - 2,954
   * - mesh port and configuration
     - 5,000
     - 12,800
   * - bridge and fabric port
     - 8,500
     - 13,857
   * - clock control
     -
     - 88
   * - total, with 22 macros
     - 50,000
     - 117,491

A flat count with Yosys and ABC alone gave 91,251 cells and 19,245 flops at the same depth, with the tracker at about 3,500
cells an entry against 1,900 planned.
Most of an entry is the hold multiplexer on its 512 buffer bits and 64 mask bits, about 2.9 cells a bit, because the ASAP7
flops have no enable.

The plan sets ``TRACKER_DEPTH`` within 8 to 24 to come nearest 50,000 cells.
Every depth in that range is above 50,000, so the depth is 8, which removes about 25,000 cells.
The block stays about 60% above the planned count (run P2 gives 80,979 cells), within the locked size of 100,000.
A clock gate for each tracker entry and byte lane would save about 1,700 cells an entry, but adds a gating level that the
plan does not have, so it was not done.
The sustained fill rate falls with the depth: the workload run measures 66 fills per 1,000 cycles at depth 8 against 121 at
16.
