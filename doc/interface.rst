Interface specification
=======================

The cluster is the integer scheduler of one core. Rename sends it up to six operations a cycle, it holds them in eight tiles until both source operands are present, and each tile issues at most one operation a cycle to its own execution port. Operand values are captured in the scheduler, so an operation leaves with both values, or with a bypass flag for an operand whose producer has been picked but whose value has not yet been seen on a result bus.

This document is the reference for the testbench and the reference model. Cycle numbers count rising edges of ``core_clk``. "Cycle k" is the clock period that ends at edge k, and a signal "in cycle k" is the value that a register samples at edge k. Every port is synchronous to the clock given in its table and changes only after a rising edge of that clock.

Each tile has ``ENTRIES`` = 13 entries.

Operation format
----------------

An operation carries an 8-bit opcode, a 9-bit destination tag and two sources, each with a 9-bit tag, a ready bit and a 64-bit value. Tags name physical registers 0 to 511, and every tag value is legal.

.. list-table::
   :header-rows: 1

   * - Opcode bit
     - Meaning
   * - 7
     - Multi-cycle operation. It broadcasts no grant, so its dependents wake on its result bus.
   * - 6
     - No destination (a branch or a store, for example). It broadcasts no grant, and execution returns no result for it. Its destination tag is carried to the issue port unchanged and is otherwise ignored.
   * - 5 to 0
     - Passed to the issue port unchanged.

A source whose ready bit is set at the dispatch port holds its value (a register value or an immediate). Its tag is then ignored: no result and no grant changes that operand, whatever its tag. Rename sets the ready bit of an unused source and may leave its tag at any value.

Cluster ports
-------------

Lane ``i`` of a dispatch bus occupies bits ``[i*W +: W]``, where ``W`` is the width of one lane's field. Issue port ``t`` belongs to tile ``t`` and occupies bits ``[t*W +: W]`` in the same way. Result bus ``b`` occupies ``[b*W +: W]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - Core reset, active low, synchronous
   * - ``disp_valid``
     - 6
     - in
     - ``core_clk``
     - Lane carries an operation
   * - ``disp_tile``
     - 18
     - in
     - ``core_clk``
     - Target tile of each lane, 3 bits
   * - ``disp_opcode``
     - 48
     - in
     - ``core_clk``
     - Opcode, 8 bits a lane
   * - ``disp_dst_tag``
     - 54
     - in
     - ``core_clk``
     - Destination tag, 9 bits a lane
   * - ``disp_src1_tag``, ``disp_src2_tag``
     - 54 each
     - in
     - ``core_clk``
     - Source tags, 9 bits a lane
   * - ``disp_src1_ready``, ``disp_src2_ready``
     - 6 each
     - in
     - ``core_clk``
     - Source value present
   * - ``disp_src1_value``, ``disp_src2_value``
     - 384 each
     - in
     - ``core_clk``
     - Source values, 64 bits a lane
   * - ``disp_credit``
     - 8
     - out
     - ``core_clk``
     - One entry credit for tile ``t`` in each cycle in which bit ``t`` is high
   * - ``result_valid``
     - 6
     - in
     - ``core_clk``
     - Result bus carries a result
   * - ``result_tag``
     - 54
     - in
     - ``core_clk``
     - Result tag, 9 bits a bus
   * - ``result_value``
     - 384
     - in
     - ``core_clk``
     - Result value, 64 bits a bus
   * - ``issue_valid``
     - 8
     - out
     - ``core_clk``
     - Issue port ``t`` carries an operation
   * - ``issue_opcode``
     - 64
     - out
     - ``core_clk``
     - Opcode, 8 bits a port
   * - ``issue_dst_tag``, ``issue_src1_tag``, ``issue_src2_tag``
     - 72 each
     - out
     - ``core_clk``
     - Tags as dispatched, 9 bits a port
   * - ``issue_src1_bypass``, ``issue_src2_bypass``
     - 8 each
     - out
     - ``core_clk``
     - Operand value is to be taken from execution's bypass by its tag
   * - ``issue_src1_value``, ``issue_src2_value``
     - 512 each
     - out
     - ``core_clk``
     - Operand values, 64 bits a port, zero where the bypass flag is set
   * - ``fabric_clk``
     - 1
     - in
     -
     - AHB clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 1
     - in
     - ``fabric_clk``
     - HRESETn, active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - 
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     -
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - 1
     - in
     - static
     - Scan shift clocks replace the functional clocks
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan flops shift
   * - ``scan_in``, ``scan_out``
     - 32 each
     - in, out
     - shift phases
     - Scan chain ends, chain ``4t+k`` ending in tile ``t``

Dispatch and credits
--------------------

Rename keeps one credit count for each tile. It starts at zero. Each cycle in which ``disp_credit[t]`` is high adds one credit for tile ``t``, usable from the next cycle on. Rename sends an operation to tile ``t`` on any lane by raising ``disp_valid[i]`` with ``disp_tile[3i +: 3]`` = ``t``, which spends one credit. Rename sends at most one operation to a tile in a cycle, and only with a credit for it.

An operation accepted in cycle ``c`` is written into an entry of its tile at edge ``c+2``. If both operands are ready by then, it can be picked in cycle ``c+3`` and is on its issue port in cycle ``c+4``. This is the shortest path from the dispatch port to the issue port.

Each tile keeps a count of credits owed. Core reset loads it with ``ENTRIES``. It rises by one with each pick and falls by one in each cycle in which the tile returns a credit, which it does in every cycle in which the count is not zero. The cluster passes the tile's credit to ``disp_credit[t]`` through one register. So after a core reset ``disp_credit[t]`` is high for ``ENTRIES`` cycles in a row, and after that for one cycle for each pick, at the earliest two cycles after the pick.

Let E0 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high after a reset. The reset credits of every tile are sampled high at edges E2 to E(``ENTRIES``\ +1). Rename must be out of reset and counting by edge E2.

The dispatch router accepts at most one operation for each tile in a cycle:

- If two or more valid lanes name one tile in a cycle, the lowest of them is taken and the others are dropped. The tile's bit in ``ERROR.conflict`` is set.
- The router keeps its own count of the credits that rename holds for each tile, with the same rules as rename. A lane that is taken for a tile with no credit left is dropped, and the tile's bit in ``ERROR.no_credit`` is set.
- Each ``ERROR`` bit is set at the edge that ends the cycle in which the lane is dropped.

A dropped operation has no other effect. Because every accepted operation spends a credit and every credit stands for an entry that is free or will be freed before the operation is written, an accepted operation always finds a free entry.

Operand capture
---------------

Each source operand of an operation in flight is in one of three states:

.. list-table::
   :header-rows: 1

   * - State
     - Ready
     - Value
     - Meaning
   * - WAIT
     - no
     - none
     - The producer has not been seen
   * - GRANT
     - yes
     - none
     - The producer was picked (a grant with its tag was seen), but its result has not been seen
   * - HAVE
     - yes
     - held
     - The value is held

A source that is ready at the dispatch port starts in HAVE. Otherwise it starts in WAIT. In each cycle, let R be the results on the result ports one cycle earlier (the registered result buses) and G the grants of all eight tiles in the current cycle. A grant is the destination tag of a picked operation whose opcode bits 7 and 6 are both zero. An operand is updated at the end of each cycle as follows:

- HAVE never changes.
- WAIT or GRANT, with a result in R whose tag equals the operand's tag: HAVE with that result's value. A result wins over a grant in the same cycle, and over a value that rename dispatched without the ready bit.
- WAIT, with no matching result and a grant in G with the operand's tag: GRANT.
- Otherwise unchanged.

This rule applies at every stage that an operation passes through, so a broadcast reaches the operation wherever it is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Compared with
   * - c
     - dispatch port, into the lane register
     - results of cycle ``c-1`` only, no grants
   * - c+1
     - tile dispatch pins, into the tile's dispatch register
     - results of cycle ``c``, grants of cycle ``c+1``
   * - c+2
     - dispatch register, into the entry
     - results of cycle ``c+1``, grants of cycle ``c+2``
   * - c+3 on
     - entry
     - results of the previous cycle, grants of the current cycle

Rename must have folded every result that was on the result ports in cycle ``c-2`` or earlier into the operation (ready bit and value). A grant in cycle ``c`` or earlier is not seen by an operation dispatched in cycle ``c``. Such an operation wakes on its producer's result, which comes later.

If two result buses carry the same tag in one cycle, a matching operand takes the bitwise OR of their values. Execution never does this.

Select and issue
----------------

In each cycle, each tile picks the oldest valid entry whose two operands are both ready (GRANT or HAVE). Age is the order in which entries were written. No entry is picked in a cycle in which the tile's issue disable is high. The picked entry is freed at the end of the cycle, and its operation is on the issue port in the next cycle. A pick broadcasts a grant in the cycle of the pick unless opcode bit 7 or 6 is set.

The issue register loads each operand as follows:

- HAVE: the held value, bypass flag low.
- GRANT, with a matching result among the registered results of the cycle of the pick: that value, bypass flag low.
- GRANT otherwise: value zero, bypass flag high.

A chain of dependent single-cycle operations therefore issues back to back, in any tiles: a producer picked in cycle ``g`` wakes its consumer at edge ``g``, and the consumer can be picked in cycle ``g+1``.

When ``issue_valid[t]`` is low, the other fields of issue port ``t`` hold the values of the last operation issued on that port. They are zero after core reset. A pick in the cycle that ends at the first edge at which ``core_rst_n`` is sampled low is issued normally. A tile can still pick in the first cycle of its reset, so in the two cycles after the second edge at which ``core_rst_n`` is sampled low these fields may show that operation, with ``issue_valid`` low. From the fourth such edge on they are zero.

Execution's obligations
-----------------------

- A result is on the result ports at most once for each produced value, and no two buses carry one tag in the same cycle. An operation with opcode bit 6 set produces no result.
- A result is on the result ports no earlier than the cycle after its producer was on the issue port.
- A single-cycle operation (bit 7 low) on the issue port in cycle ``k`` has its value available by bypass from cycle ``k+1`` on.
- Execution supplies an operand whose bypass flag is set by its source tag. It must hold each value for this from the cycle after its producer was on the issue port up to and including the cycle after that value was on a result port. The cluster issues no operand with a bypass flag outside that window. An execution stack that keeps values no longer than this is enough.

Result buses
------------

A result on the result ports in cycle ``r`` is registered by the cluster and reaches the lane registers and every tile in cycle ``r+1``. The result ports have no flow control. ``result_tag`` and ``result_value`` of a bus whose valid bit is low are ignored.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:2]``. Every access is a 32-bit access to one word, whatever ``ahb_hsize`` says, and ``ahb_haddr[1:0]`` is ignored. ``ahb_hresp`` is always low (OKAY). A transfer is an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high. IDLE and BUSY transfers complete with no wait state.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Domain
     - Reset value
     - Read while the core is in reset
   * - 0x000
     - ``ISSUE_DISABLE``
     - [7:0] stop picks in tile ``t``
     - RW
     - fabric
     - 0 at fabric reset, kept through core reset
     - Its value, with no wait state
   * - 0x004
     - ``STATUS``
     - [0] core reset seen (the synchronized core-reset flag)
     - RO
     - fabric
     - Follows ``core_rst_n``, also through fabric reset
     - 1, once the flag is set
   * - 0x008
     - ``ERROR``
     - [7:0] ``no_credit``, [15:8] ``conflict``, one bit a tile, sticky until core reset
     - RO
     - core
     - 0 at core reset
     - 0
   * - 0x00C
     - ``CYCLES``
     - [31:0] core cycles since core reset
     - RO
     - core
     - 0 at core reset
     - 0
   * - 0x010 + 4t
     - ``OCCUPANCY[t]``
     - [4:0] valid entries in tile ``t``, t = 0 to 7
     - RO
     - core
     - 0 at core reset
     - 0
   * - 0x040 + 4t
     - ``OCC_SUM[t]``
     - [31:0] sum of tile ``t``'s valid entries over all cycles since core reset, t = 0 to 7
     - RO
     - core
     - 0 at core reset
     - 0

The last column holds while the core-reset flag (``STATUS[0]``) is set, as given under Resets, and a read of a core-domain register then completes with no wait state.

Unused bits read as zero. Other offsets read as zero with no wait state and ignore writes. Writes to read-only registers are ignored.

``CYCLES`` and ``OCC_SUM`` wrap at 2\ :sup:`32`. ``CYCLES`` is zero in the cycle after E0 and rises by one each core cycle. In each cycle, ``OCC_SUM[t]`` adds the occupancy of tile ``t`` of the previous cycle. The occupancy of a tile in a cycle is the number of its valid entries: an entry counts from the cycle after its write to the cycle of its pick.

Writes, and reads of fabric-domain registers, take no wait state. ``ahb_hrdata`` is a register: it changes only at the edge that starts the last cycle of a read's data phase, the cycle in which ``ahb_hreadyout`` is high, and holds until the next read completes. A read in the cycle after a write to the same register returns the written data. A write takes effect at the end of its data phase.

A read of a core-domain register holds ``ahb_hreadyout`` low while the slave fetches the value from the core domain by a four-phase request and acknowledge handshake. The value is that of one core cycle between the read's address phase and the end of its data phase. Its data phase lasts at most 8 ``core_clk`` cycles plus 8 ``fabric_clk`` cycles, and at most 12 ``core_clk`` cycles plus 9 ``fabric_clk`` cycles for the first such read after a fabric reset that ended one. A request stays high until its acknowledge has been seen, whatever happens to the read that raised it, and the slave raises a new request only once the synchronized acknowledge is low again. So a read never completes on the acknowledge of an earlier one, and the read address never changes while the core side may load data.

``ISSUE_DISABLE[t]`` reaches tile ``t`` through a two-flop synchronizer. A write that ends at a fabric edge stops or restarts picks from the cycle that ends at the second, third or fourth core edge after it.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are released synchronously to their own clocks by the system. Every register that has a reset uses it synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - Sampled low at 8 ``core_clk`` edges and at 4 ``fabric_clk`` edges, with both clocks running
     - every entry, dispatch and issue register, lane and result registers, credit counts, ``ERROR``, ``CYCLES``, ``OCCUPANCY``, ``OCC_SUM``, the core side of the handshake and, through the core-reset flag, the read request; ``issue_valid`` and ``disp_credit`` are low from the second edge after ``core_rst_n`` is first sampled low
     - ``ISSUE_DISABLE``, ``ahb_hrdata``
   * - ``fabric_rst_n``
     - Sampled low at 4 ``fabric_clk`` edges
     - ``ISSUE_DISABLE`` (the tiles see it low within four core edges), ``ahb_hrdata``, and any read in progress; ``ahb_hreadyout`` is high from the first fabric edge at which ``fabric_rst_n`` is sampled low
     - the read request, which finishes its handshake, the core-reset flag, and all core-domain state and traffic

The fabric side sees the core reset through a two-flop synchronizer of ``core_rst_n`` with no reset, which sets the core-reset flag (``STATUS[0]``) at the second or third fabric edge after ``core_rst_n`` falls and clears it at the second or third fabric edge after ``core_rst_n`` rises. While the flag is set, a read of a core-domain register completes at once with zero data, a read that is waiting for the core domain ends with zero data, and the read request is held low. The four fabric edges of the core reset let the flag drop the request before the core side leaves reset. At power-up, ``core_rst_n`` must therefore be asserted for its minimum length with ``fabric_clk`` running.

A fabric reset ends any read in progress but leaves a raised request high until its acknowledge has been seen. The next core-domain read waits until that acknowledge has fallen and then raises a request of its own, so it returns a value from its own window.

The AHB slave takes a transfer in the first fabric cycle after ``fabric_rst_n`` rises. Rename may send operations from the first cycle in which it holds a credit. The result ports are sampled at every edge from E0 on.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A result and a dispatch write to one operand slot in one cycle
     - The result wins if the dispatched operand was not ready; a ready dispatched operand keeps its value
   * - A result and a grant for one operand in one cycle
     - The result wins (HAVE)
   * - A result or a grant for an operand that already holds its value
     - Ignored
   * - Two lanes name one tile in one cycle
     - The lowest lane is taken, the others dropped, ``ERROR.conflict[t]`` set
   * - A dispatch without credit
     - Dropped, ``ERROR.no_credit[t]`` set
   * - A pick in the cycle of a result match
     - The issue register takes the registered result's value, bypass flag low
   * - Issue disable high in the cycle of a ready entry
     - No pick in that cycle; the entry stays and is picked in the first cycle with issue disable low
   * - A pick and a reset credit in one cycle
     - Both are counted; the credit owed count rises for the pick and falls for the credit
   * - An AHB access in the first cycle after fabric reset
     - Taken normally
   * - An AHB read of a core register in the first cycles after core reset
     - Zero data until the core-reset flag clears, then the counter's value
   * - Core reset during a core-register read
     - The read ends with zero data once the flag is set
   * - Fabric reset during a core-register read
     - The read is abandoned and its request finishes its handshake; the next core-register read waits for it
   * - A read of a fabric register in the cycle after a write to it
     - Returns the written data

Test mode
---------

``test_mode`` and ``scan_en`` are low in functional operation. The tester changes them only while ``core_clk`` and ``fabric_clk`` are held low. With ``test_mode`` high, a two-bit counter on ``core_clk`` runs and each of the four shift phases is one ``core_clk`` pulse in every four, phase ``p`` rising ``p`` core cycles after phase 0. Tiles 0, 2, 4 and 6 shift on phases 0 and 2, tiles 1, 3, 5 and 7 on phases 1 and 3, and the top's own flops are dealt out over the four phases. ``scan_in[4t+k]`` and ``scan_out[4t+k]`` are the ends of the chain that runs through a segment of top flops and then chain ``k`` of tile ``t``. Scan chains are inserted in the layout. In the RTL, ``scan_in`` and ``scan_out`` are wired to the tiles, which tie their ``scan_out`` low until then.

Tile ports
----------

The tile is placed eight times. Its pins are on the long edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_a``, ``clk_b``
     - in
     - Clocks of the two halves of the tile's flops; both carry ``core_clk`` in functional mode
   * - ``rst_n``
     - in
     - Reset, active low, synchronous, one register stage after ``core_rst_n``
   * - ``disp_valid``, ``disp_opcode[7:0]``, ``disp_dst_tag[8:0]``, ``disp_src1_tag[8:0]``, ``disp_src1_ready``, ``disp_src1_value[63:0]``, ``disp_src2_tag[8:0]``, ``disp_src2_ready``, ``disp_src2_value[63:0]``
     - in
     - Operation from the crossbar, in cycle ``c+1``. It may come from the cycle after the ``credit_return`` that it spends, with every registered result up to the previous cycle folded in.
   * - ``result_valid[5:0]``, ``result_tag[53:0]``, ``result_value[383:0]``
     - in
     - Registered result buses
   * - ``wake_valid[7:0]``, ``wake_tag[71:0]``
     - in
     - Grants of all eight tiles, this tile's own included
   * - ``grant_valid``, ``grant_tag[8:0]``
     - out
     - This tile's grant, in the cycle of the pick
   * - ``issue_valid`` and the issue fields
     - out
     - As one cluster issue port
   * - ``issue_disable``
     - in
     - Stop picks in this cycle
   * - ``credit_return``
     - out
     - One credit in each cycle in which it is high, low while ``rst_n`` is low
   * - ``occupancy[4:0]``
     - out
     - Number of valid entries
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Scan; ``scan_out`` is tied low before scan insertion

RTL freeze
----------

The RTL is frozen at commit 2ed4f99, the last commit that changed ``rtl/`` (the register read handshake in ``rs_ahb_slave``, after a failing test), with ``ENTRIES`` = 13. The tile's RTL is unchanged since commit 5b78883. Later RTL changes need a reason from a report, a review or a failing test. The 52% starting utilization gave these outlines, which are fixed from here on:

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (um\ :sup:`2`)
   * - ``rs_tile``
     - 107.568
     - 65.610
     - 7,057.5
   * - ``rs_cluster``
     - 460.080
     - 171.180
     - 78,756.5
