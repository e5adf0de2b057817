Owatonna-VPU interface
======================

This document gives everything that is seen at the ports of ``vpu_top`` and
``vpu_quad``: the signals, the operation encoding, the register map, the MIMD
core's memory map, the pipeline stages at which results are written and
forwarded, and the behaviour of each reset. The testbench and the reference
model are written from it.

Conventions
-----------

The operation link, line bus and status ports of ``vpu_top`` are on ``clk``,
the register port is on ``host_clk``, the resets are asynchronous and the scan
ports belong to the shift mode. A transfer
on a valid/ready pair happens at a rising edge of ``clk`` at which both are
high. Cycle numbers count rising edges of ``clk``. Pixels are 16-bit words.
PE *p* (0 to 15) belongs to quad *q* = *p* div 4 and is its local PE *p* mod 4.
PE *p* owns the image columns *x* with *x* mod 16 = *p*, so a row of sixteen
pixels (columns 16\ *r* to 16\ *r* + 15) lies at one row address in the column
memories.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 81 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``host_clk``
     - in
     - 1
     -
     - Register-port clock, 20 MHz, asynchronous to ``clk``
   * - ``host_rst_n``
     - in
     - 1
     -
     - Register-port reset, active low
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - Operation valid
   * - ``op_data``
     - in
     - 64
     - ``clk``
     - Decoded operation (encoding below)
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - Operation accepted when high with ``op_valid``; driven by a register
   * - ``lin_valid``
     - in
     - 1
     - ``clk``
     - Line input beat valid
   * - ``lin_last``
     - in
     - 1
     - ``clk``
     - Last beat of an input line
   * - ``lin_data``
     - in
     - 64
     - ``clk``
     - Four pixels, lowest column in bits 15:0
   * - ``lin_ready``
     - out
     - 1
     - ``clk``
     - Line input ready; driven by a register
   * - ``lout_valid``
     - out
     - 1
     - ``clk``
     - Line output beat valid
   * - ``lout_last``
     - out
     - 1
     - ``clk``
     - Last beat of an output line
   * - ``lout_data``
     - out
     - 64
     - ``clk``
     - Four pixels, lowest column in bits 15:0
   * - ``lout_ready``
     - in
     - 1
     - ``clk``
     - Line output ready
   * - ``cfg_req``
     - in
     - 1
     - ``host_clk``
     - Register-port request (four-phase)
   * - ``cfg_we``
     - in
     - 1
     - ``host_clk``
     - Write when high, read when low
   * - ``cfg_addr``
     - in
     - 16
     - ``host_clk``
     - Byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - ``host_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``host_clk``
     - Acknowledge (four-phase)
   * - ``cfg_rdata``
     - out
     - 32
     - ``host_clk``
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``stat_mimd``
     - out
     - 1
     - ``clk``
     - The array is in MIMD mode
   * - ``stat_busy``
     - out
     - 1
     - ``clk``
     - An operation is in the pipeline or a line transfer is in progress
   * - ``stat_halted``
     - out
     - 4
     - ``clk``
     - Bit *q*: core *q* has halted (meaningful in MIMD mode)
   * - ``stat_trap``
     - out
     - 1
     - ``clk``
     - A core halted on an illegal instruction in the last MIMD run
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - shift
     - Test mode: resets bypass their synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs (the RTL connects the quad chains, the flow adds the top flip-flops)

All status outputs are driven by registers.

Operation link
--------------

The control processor sends one operation per cycle. ``op_ready`` comes from a
register, so an operation offered while ``op_ready`` is low waits. The front
end holds an operation only for the reasons listed under `Issue rules`_. An
operation that has been accepted is never dropped.

Operation encoding
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - ``opcode``
     - Operation, table below
   * - 57:54
     - ``rd``
     - Destination register
   * - 53:50
     - ``rs1``
     - First source register (operand A)
   * - 49:46
     - ``rs2``
     - Second source register (operand B when ``bsel`` = 0, store data)
   * - 45:42
     - ``rs3``
     - Wrap register of a ring shift
   * - 41:40
     - ``mask``
     - 0: every PE; 1: PEs whose flag is 1; 2: PEs whose flag is 0; 3: no PE
   * - 39:38
     - ``bsel``
     - Operand B: 0 ``rs2``, 1 ``imm[15:0]``, 2 the PE number *p*, 3 zero
   * - 37:32
     - 
     - Zero (``IMEM_WRITE`` uses bits 40:32 as its word address)
   * - 31:0
     - ``imm``
     - Immediate; ``imm[8:0]`` is the row address of a load or store

With ``RF_DEPTH`` below 16, register numbers are taken modulo ``RF_DEPTH``.
Operand A is always ``rs1``. A masked-off PE does not write its register file,
its flag or its half of a memory word (and a store whose two PEs of one SRAM
are both masked off does not select that SRAM), and its ring output register still
loads (the shift is a transfer of every PE's value, and the mask applies to
the write of the received value).

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Result in each PE (a = operand A, b = operand B)
     - Result ready for a dependent operation
   * - 0x00
     - ``NOP``
     - nothing
     -
   * - 0x01
     - ``ADD``
     - rd = a + b
     - next operation
   * - 0x02
     - ``SUB``
     - rd = a - b
     - next operation
   * - 0x03
     - ``AND``
     - rd = a & b
     - next operation
   * - 0x04
     - ``OR``
     - rd = a | b
     - next operation
   * - 0x05
     - ``XOR``
     - rd = a ^ b
     - next operation
   * - 0x06
     - ``MIN``
     - rd = signed minimum of a and b
     - next operation
   * - 0x07
     - ``MAX``
     - rd = signed maximum of a and b
     - next operation
   * - 0x08
     - ``SHL``
     - rd = a << b[3:0]
     - next operation
   * - 0x09
     - ``SHR``
     - rd = a >> b[3:0], zero fill
     - next operation
   * - 0x0A
     - ``SRA``
     - rd = a >> b[3:0], sign fill
     - next operation
   * - 0x0B
     - ``CMPEQ``
     - flag = (a == b); rd = flag
     - next operation
   * - 0x0C
     - ``CMPLT``
     - flag = (a < b) signed; rd = flag
     - next operation
   * - 0x0D
     - ``CMPLTU``
     - flag = (a < b) unsigned; rd = flag
     - next operation
   * - 0x0E
     - ``MOV``
     - rd = b
     - next operation
   * - 0x10
     - ``MUL``
     - rd = bits 15:0 of a × b
     - third operation after it
   * - 0x11
     - ``MULH``
     - rd = bits 31:16 of the signed product a × b
     - third operation after it
   * - 0x12
     - ``MULHU``
     - rd = bits 31:16 of the unsigned product a × b
     - third operation after it
   * - 0x18
     - ``LOAD``
     - rd = the PE's pixel at row ``imm[8:0]``
     - third operation after it
   * - 0x19
     - ``STORE``
     - the PE's pixel at row ``imm[8:0]`` = ``rs2``
     - (memory) next operation
   * - 0x1A
     - ``RSHR``
     - rd = ``rs1`` of PE *p* - 1; PE 0 receives ``rs3`` of PE 15
     - second operation after it
   * - 0x1B
     - ``RSHL``
     - rd = ``rs1`` of PE *p* + 1; PE 15 receives ``rs3`` of PE 0
     - second operation after it
   * - 0x20
     - ``WAIT_LINE``
     - held at issue until the input line count has reached ``imm[15:0]``
     -
   * - 0x21
     - ``SEND_LINE``
     - queues output slot ``imm[3:0]`` for the line output
     -
   * - 0x22
     - ``RELEASE_LINE``
     - frees the oldest unreleased input slot
     -
   * - 0x23
     - ``WAIT_SENT``
     - held at issue until the output line count has reached ``imm[15:0]``
     -
   * - 0x28
     - ``START``
     - enters MIMD mode; every core starts at byte address ``imm[10:0]``
     -
   * - 0x29
     - ``IMEM_WRITE``
     - writes ``imm[31:0]`` to word ``op_data[40:32]`` of every instruction memory
     -

Every other opcode is a ``NOP``. Operations with no destination ignore ``rd``;
``mask`` applies to the arithmetic, load, store and shift operations only.
``IMEM_WRITE`` takes its 9-bit word address from bits 40:32 of the operation
(``op_data[40:32]``), and ``mask``, ``bsel`` and the register fields are then
not decoded.

A line count is reached when (count - operand) taken as a signed 16-bit number
is zero or positive.

Pixel placement in the column memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Quad *q* owns SRAMs *q*.0 and *q*.1. At row address *r*, SRAM *q*.0 holds the
pixel of PE 4\ *q* in bits 15:0 and of PE 4\ *q* + 1 in bits 31:16, and SRAM
*q*.1 those of PEs 4\ *q* + 2 and 4\ *q* + 3. A ``LOAD`` or ``STORE`` reads or
writes row ``imm[8:0]`` in all eight SRAMs at once.

Pipeline and forwarding
~~~~~~~~~~~~~~~~~~~~~~~

Stages count from the rising edge that accepts the operation (E0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - operation input register at the south edge
   * - E1
     - issue register (broadcast to the quads)
   * - E2
     - quad operation register
   * - E3
     - operand registers, quad memory address and write-data registers, ring output registers
   * - E4
     - ALU result and flag; SRAM clock edge; ring receiving registers; first multiplier stage
   * - E5
     - top read register (SRAM read data); multiplier result
   * - E6
     - register file write, common to every operation

Every operation that writes ``rd`` writes it at E6, so two operations never
meet on the register file's one write port. Operands are read between E2 and
E3. A result is forwarded to a later operation from the execute stage (ALU
operations, flag), from the E4 and E5 result registers and from the read data
arriving at the quad during E5 to E6. The last column of the table above is
what this gives: an operation accepted *k* cycles after its producer sees the
producer's result when *k* is at least 1 (ALU), 2 (ring shift) or 3
(multiply, load). The issue stage holds a dependent operation until that
distance is reached. A dependence is a read of ``rs1``, of operand B's
``rs2`` when ``bsel`` = 0, of ``rs2`` by a ``STORE`` or of ``rs3`` by a ring
shift. ``rs1`` is read by ``ADD`` to ``CMPLTU``, the multiplies and the ring
shifts, and the mask does not change the hold. The flag is written at E4 and
forwarded in the same way as an ALU result, and a core reset clears it. A masked-off PE keeps the older value, so
the issue stage holds an operation for every earlier writer of its registers
that is still in flight, not only the latest.

A ``STORE`` followed by a ``LOAD`` of the same row returns the stored value
(the store's SRAM edge comes first). A ``LOAD`` is never reordered with a
``STORE`` in the operation stream.

Ring shifts
~~~~~~~~~~~

A shift reads ``rs1`` (and ``rs3`` in the wrap PE) between E2 and E3, loads
every PE's ring output register at E3, loads each receiving register at E4
and writes ``rd`` at E6. The wrap PE is PE 15 on ``RSHR`` and PE 0 on
``RSHL``; it drives its ``rs3`` onto the wrap link in place of ``rs1``. This
lets software supply the pixel of the neighbouring row (column 16\ *r* - 1 or
16\ *r* + 16) or a border value. Between quads a shift is one cycle, register
to register.

Issue rules
~~~~~~~~~~~

The issue stage holds the operation at the head while any of these is true:

* It depends on a result that is not yet ready (table above).
* It is ``WAIT_LINE`` or ``WAIT_SENT`` and the count has not been reached.
* It is ``SEND_LINE`` and the output queue (four slots) is full.
* It is ``START`` and an earlier operation is still in the pipeline.
  ``START`` issues at the earliest seven cycles after the last earlier
  operation other than ``WAIT_LINE``, ``SEND_LINE``, ``RELEASE_LINE`` and
  ``WAIT_SENT``.
* The array is in MIMD mode.
* It is a ``LOAD``, ``STORE``, ``IMEM_WRITE`` or ``START`` whose SRAM cycle
  has been claimed by the line-transfer unit (see `Line-transfer unit`_).

Otherwise it issues in the cycle after it was accepted, so a stream free of
these conditions is accepted at one operation per cycle.

A held operation moves into a skid register behind the input register.
``op_ready`` is loaded high whenever it was low and the input register will
be empty. The input register therefore takes at most one more operation
behind the held one, and ``op_ready`` then stays low until the head issues.
While a held operation waits with nothing behind it, ``op_ready`` is high in
every other cycle. For example, after reset a ``WAIT_LINE 1`` with no line and
no further operation gives ``op_ready`` 1, 0, 1, 0 in successive cycles, and
a ``SEND_LINE`` held on a full queue does the same.

Line-transfer unit
------------------

Input and output each keep line slots in the column memories, given by a
base row and a slot stride (rows per slot) and, for input, a slot count that
makes the input slots a circular buffer. They are set through the register
port while the unit is idle. Input line *n* (counted from
0 after a core reset) goes to slot *n* mod ``LIN_SLOTS``, which starts at row
``LIN_BASE`` + (*n* mod ``LIN_SLOTS``) × ``LIN_STRIDE``. Row address
arithmetic wraps modulo 512.

**Input.** Beats 0 to 3 of a line form row 0 of the slot (beat *j* holds the
pixels of quad *j*, PEs 4\ *j* to 4\ *j* + 3), beats 4 to 7 row 1, and so on.
The beat with ``lin_last`` ends the line. A last row of fewer than four beats
writes only the SRAMs of the quads whose beats arrived. When a line ends, the
input line count (``LIN_COUNT``) increases by one after the line's last row
has been written to the SRAMs. ``lin_ready`` is low while the line being
received would land in a slot that has not been released: line *n* may enter
only while *n* < released + ``LIN_SLOTS``, where released counts
``RELEASE_LINE`` operations. ``RELEASE_LINE`` takes effect after every earlier
``LOAD`` has passed E4. With ``LIN_SLOTS`` = 0 the input is never ready,
except while it drops the rest of a line after a core reset.

**Output.** ``SEND_LINE`` queues output slot ``imm[3:0]`` (up to four queued),
which starts at row ``LOUT_BASE`` + ``imm[3:0]`` × ``LOUT_STRIDE``. The
program chooses the slot, so there is no output slot count.
The unit reads the slot's rows only after every earlier ``STORE`` has passed
E4, and sends ``LOUT_BEATS`` beats, four per row, with ``lout_last`` on the
last. A line taken with ``LOUT_BEATS`` = 0 has no beat and is counted as
sent when it is taken (see `Register port`_). ``lout_valid`` stays high with
the same data until ``lout_ready`` is high. The output line count
(``LOUT_COUNT``) increases by one when the last beat has been transferred.
``WAIT_SENT`` holds the stream until a count is reached, so software can
reuse a slot or enter MIMD mode only after its line has left.

**Sharing the SRAMs.** The unit uses an SRAM cycle only where the issue stage
has reserved neither port of the SRAMs for the array, so a line access and an
array access never meet on one word. Their order on one row is free, and
software orders them with ``WAIT_LINE``, ``RELEASE_LINE``, ``SEND_LINE`` and
``WAIT_SENT``. Input has three row buffers and output four. Rows claim SRAM
cycles when waiting longer could stall the line bus: an input row once a beat
behind it has been taken from the line bus, an output read once seven or fewer beats are buffered, in flight
or in the rows before it. A claim takes the cycle four cycles ahead, and the
issue stage then holds a ``LOAD``, ``STORE``, ``IMEM_WRITE`` or ``START`` that
would use it; rows that need more than one cycle claim in consecutive cycles.
The line bus therefore keeps one beat per cycle in each direction under any
operation stream for lines of two beats or more, except that the output loses
one cycle after a line of 4\ *k* + 1 beats followed by lines of 2 beats.
Lines of one beat run below that rate, and ``lin_ready`` is then also low
while all three input row buffers wait for the SRAMs. The last row of a line with no beat behind it
waits for an SRAM cycle that no operation uses; a ``WAIT_LINE`` for that line
gives it one.

The issue stage decides a claim from registers of its own, which the unit
loads one cycle ahead with the number of rows that will be urgent in the
claiming cycle. For this look-ahead a beat that can leave the output counts as
gone, and a buffer whose last beat can leave counts as free, whether
``lout_ready`` is high or not. While ``lout_ready`` is low an output read can
therefore claim a cycle that it cannot use, which costs one held operation.
Lines of 2 or 5 beats are the exception: through a long stall the output can
claim every third cycle for as long as the stall lasts, and each claim holds an
operation.

The unit runs only in SIMD mode. In MIMD mode ``lin_ready`` is low and
``lout_valid`` stays low after any beat that is in flight has been accepted.

MIMD mode
---------

``START`` is issued once the pipeline is empty. In every quad the four PEs
become one RV32I core, which begins at byte address ``imm[10:0]``, and the
ring circuits are loaded from ``RING_CIRCUIT``. Every receive buffer, link
register and pass-through register is cleared and every credit counter is
set full. ``stat_mimd`` rises at the ``clk`` edge after the one that loads
``START`` into the issue register, which is ``START``'s E2. It falls, and the
array is back in SIMD mode, at the second ``clk`` edge after the last of the
four quads raises ``st_halted``, which is the edge after ``stat_halted``
first reads all ones. ``stat_trap`` falls two cycles after ``stat_mimd`` rises.
Writing 1 to ``HALT`` halts every core at its next instruction boundary.
``op_ready`` stays low throughout.

Core
~~~~

The core implements RV32I (all of the base integer instructions) with these
choices. ``ECALL`` and ``EBREAK`` halt the core. An illegal instruction halts
it and sets its trap flag (shown on ``stat_trap``). ``FENCE`` and
``FENCE.I`` are no-ops. CSR instructions are illegal. Misaligned loads and
stores use the address with its low bits cleared (word or halfword), and a
misaligned target of a jump or a taken branch is taken with bit 1 cleared. A
halted core stays halted until the array leaves MIMD mode. With ``RF_DEPTH`` = 8 the core runs
RV32E, and register numbers 16 to 31 are illegal.

Registers: ``x``\ *n* is held in PEs 0 and 1 (local) when bit 4 of *n* is 0,
in PEs 2 and 3 when it is 1, at register-file entry *n*\ [3:0], with bits 15:0
in the even PE and bits 31:16 in the odd PE. With ``RF_DEPTH`` = 8, bit 3
selects the PE pair and bits 2:0 the entry, and any depth below 16 runs RV32E.
Writes to ``x0`` are dropped, so its entry keeps whatever SIMD left there. ``x0`` reads as zero whatever the
entry holds. The register files keep their contents across mode switches,
so SIMD operations can pass values to the cores and read their results. The
PE flags keep their values across a MIMD run.
``START`` uses ``imm[10:2]`` as the first word address. The trap flag stays
set until the next ``START``.

Memory map
~~~~~~~~~~

Instructions are fetched from SRAM *q*.0 (word *pc*\ [10:2]). Data accesses
use this map:

.. list-table::
   :header-rows: 1

   * - Address
     - Access
     - Function
   * - 0x0000 to 0x07FF
     - read, write
     - Data memory, SRAM *q*.1 (word address bits 10:2); byte and halfword accesses use byte masks
   * - 0x1000
     - write
     - ``SEND_DOWN``: sends bits 15:0 toward the next quad (quad *q* + 1 mod 4); waits while the send register is full
   * - 0x1004
     - write
     - ``SEND_UP``: sends bits 15:0 toward quad *q* - 1 mod 4; waits while the send register is full
   * - 0x1008
     - read
     - ``RECV_UP``: the oldest word received from quad *q* - 1, zero-extended; waits while empty
   * - 0x100C
     - read
     - ``RECV_DOWN``: the oldest word received from quad *q* + 1; waits while empty
   * - 0x1010
     - read
     - ``CORE_ID``: the core number *q* (0 to 3)

The ring registers are decoded on address bits 31:2. A load of any width from
a receive register takes one word from its buffer and returns it through the
usual byte or halfword extraction, and a store of any width to a send register
sends bits 15:0 of the stored register. Other addresses from 0x0800 upwards
read zero and ignore writes. A store to a read-only ring register or
``CORE_ID`` is ignored, and a load of a send register reads zero. A data
access to 0x0000 to 0x07FF in the same instruction slot as a fetch never
meets it, because the two use different SRAMs.

Ring in MIMD mode
~~~~~~~~~~~~~~~~~

Each direction of each link carries one 16-bit word per cycle under credit
flow control. The receiver has a four-entry buffer; the sender starts with
four credits, spends one per word and gets one back for each word that leaves
the receiver's buffer. A send completes once its word is in the link's send
register, and one word waits there for a credit. A send therefore waits only
while that register still holds an earlier word. For example, with four
credits and a receiver that never reads, a fifth send completes and a sixth
waits. ``RING_CIRCUIT`` bits 4\ *q* + 1 and 4\ *q* set quad *q*'s circuits: with bit 0 set, words from quad *q* - 1 pass through toward
quad *q* + 1 instead of being delivered; with bit 1 set, words from quad
*q* + 1 pass through toward quad *q* - 1. A passed word is registered twice
in each quad it crosses (the link's input and output registers), so each
pass-through quad adds two cycles. Where a pass-through and the core's own send want
the same link in one cycle, the passed word goes first. Words from one sender
arrive in order. A passing quad spends its own credits on the onward link,
parks passed words in that direction's receive buffer while it has none, and
returns a credit when a passed word leaves. A receive from a direction that
is set to pass through waits until the core is halted. In SIMD mode bit 16 of
``ring_*_out`` is 0.

Register port
-------------

A four-phase handshake on ``host_clk``. The host sets ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``; it keeps them stable
until ``cfg_ack`` rises. The port raises ``cfg_ack`` once the access has been
done in the ``clk`` domain (with ``cfg_rdata`` valid for a read), the host
lowers ``cfg_req``, and the port lowers ``cfg_ack``. ``cfg_ack`` rises at
the fourth ``host_clk`` edge after the edge that takes ``cfg_req`` (the third
when the first ``clk`` edge after it follows within about 0.6 ns), and falls at the
first edge that sees ``cfg_req`` low. A new ``cfg_req`` is taken no earlier
than the third ``host_clk`` edge after ``cfg_ack`` rises, because the port
first waits for the ``clk`` side to see the old request drop. A host that
lowers ``cfg_req`` at once, so that ``cfg_ack`` falls at the next edge, has
its next request taken at the second edge after ``cfg_ack`` falls at the
earliest. Addresses are byte addresses of 32-bit
registers; an address that is not listed reads zero
and ignores writes. Unused bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - R
     - 0x56505531
     - Identity
   * - 0x0004
     - ``STATUS``
     - R
     - 0
     - Bit 0 ``stat_mimd``, bit 1 ``stat_busy``, bits 5:2 ``stat_halted``, bit 6 ``stat_trap``
   * - 0x0008
     - ``HALT``
     - R/W
     - 0
     - Bit 0: write 1 to halt every core. Cleared when the array returns to
       SIMD mode, and the clear wins over a write in the same cycle. A 1
       written in SIMD mode stays set and halts the cores of the next
       ``START`` before their first instruction. Write 0 to clear it.
   * - 0x0010
     - ``LIN_BASE``
     - R/W
     - 0
     - Bits 8:0: first row of the input slots
   * - 0x0014
     - ``LIN_SLOTS``
     - R/W
     - 0
     - Bits 3:0: number of input slots
   * - 0x0018
     - ``LIN_STRIDE``
     - R/W
     - 0
     - Bits 8:0: rows per input slot
   * - 0x001C
     - ``LIN_COUNT``
     - R
     - 0
     - Bits 15:0: completed input lines
   * - 0x0020
     - ``LOUT_BASE``
     - R/W
     - 0
     - Bits 8:0: first row of the output slots
   * - 0x0024
     - ``LOUT_BEATS``
     - R/W
     - 0
     - Bits 10:0: beats in each output line
   * - 0x0028
     - ``LOUT_STRIDE``
     - R/W
     - 0
     - Bits 8:0: rows per output slot
   * - 0x002C
     - ``LOUT_COUNT``
     - R
     - 0
     - Bits 15:0: completed output lines
   * - 0x0030
     - ``LIN_RELEASED``
     - R
     - 0
     - Bits 15:0: released input lines
   * - 0x0040
     - ``RING_CIRCUIT``
     - R/W
     - 0
     - Bits 4\ *q* + 1 and 4\ *q*: circuits of quad *q*, loaded at ``START``; bits 4\ *q* + 3 and 4\ *q* + 2 are stored and have no function
   * - 0x0050
     - ``OPS_ACCEPTED``
     - R
     - 0
     - Bits 31:0: operations accepted on the operation link
   * - 0x0054
     - ``STALL_CYCLES``
     - R
     - 0
     - Bits 31:0: cycles in which ``op_valid`` was high and ``op_ready``
       low. The cycle between the second and third edges after ``rst_n``
       rises counts, and no cycle before it.

The set-up registers, ``HALT`` and ``RING_CIRCUIT`` are in the ``clk``
domain and are cleared by the core reset. A write to a set-up register while
the unit is moving a line takes effect at the next line taken. An input line
is taken at its first beat. An output line leaves the queue when it is taken
and uses the output set-up registers of that moment. Whether a queued line
has beats is decided by ``LOUT_BEATS`` when it is taken. With ``LOUT_BEATS``
not zero the line is taken when the read of the last row of the line before
it is granted, two cycles before that read's SRAM edge, or at once when no
line is being read. With ``LOUT_BEATS`` = 0 it is taken once every earlier
beat has left.

Resets
------

**Core reset alone** (``rst_n`` low while ``host_rst_n`` stays high). Every
``clk`` register clears. ``rst_n`` is released through a two-stage
synchronizer, so the logic leaves reset at the second rising edge of ``clk``
after ``rst_n`` rises, and ``op_ready`` and ``lin_ready`` rise at the third.
The first operation and the first input beat are accepted at the fourth edge.
``lout_valid`` is low throughout. SRAM contents are not guaranteed across a
core reset, and the PE register files have no reset, so software must write a
register before it reads it. After the reset the line unit discards input beats up to and
including the next one with ``lin_last`` and treats the beat after it as the
start of line 0; output starts with a new line. A register-port access that
has already been acknowledged keeps ``cfg_ack`` and ``cfg_rdata``. A pending
one waits until the core has left reset and is then done.

**Host reset alone** (``host_rst_n`` low while ``rst_n`` stays high). The
``host_clk`` side of the register port clears and ``cfg_ack`` falls. The
``clk`` side of the handshake (request synchronizer, acknowledge and read-data
registers) is reset from ``host_rst_n`` through its own ``clk`` synchronizer.
The held address, data and write enable have no reset and load only when a
request is taken, and the request clears at the first ``host_clk`` edge of the
reset. An access that the ``clk`` side has started is completed
there and its acknowledge is discarded. The host side leaves reset at the
second rising edge of ``host_clk`` after ``host_rst_n`` rises; a ``cfg_req``
that is high at the third edge is taken. Nothing on ``clk`` other than the
register port is disturbed.

**Test mode.** With ``scan_mode`` = 1 both reset pins bypass their
synchronizers. The tester holds them high while shifting.

Quad ports
----------

``vpu_quad`` has one netlist for all four places. ``quad_id`` tells it its
position. Its downstream link (toward quad *q* + 1) is link B when
``quad_id[0]`` = 0 and link A when it is 1; the other link is upstream.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock; synchronized core reset from the top
   * - ``quad_id``
     - in
     - 2
     - Quad number, tied at the top and never changed while ``rst_n`` is high
   * - ``op_valid``, ``op_data``
     - in
     - 1, 64
     - Broadcast operation from the top's issue register (E1); arithmetic and control operations only
   * - ``mem0_wen``, ``mem0_waddr``, ``mem0_wdata``, ``mem0_wmask``
     - out
     - 1, 9, 32, 4
     - Port 0 (write) of SRAM *q*.0, from quad registers; the SRAM takes them at the next edge
   * - ``mem0_ren``, ``mem0_raddr``
     - out
     - 1, 9
     - Port 1 (read) of SRAM *q*.0, from quad registers
   * - ``mem0_rdata``
     - in
     - 32
     - Port 1 read data from the top's read register, one cycle after the SRAM edge
   * - ``mem1_*``
     - 
     -
     - The same for SRAM *q*.1
   * - ``ring_a_out``, ``ring_b_out``
     - out
     - 17
     - Bit 16 valid (MIMD word), bits 15:0 data; from a register through the boundary switch
   * - ``ring_a_in``, ``ring_b_in``
     - in
     - 17
     - From the neighbour's ``ring_*_out``
   * - ``ring_a_in_credit``, ``ring_b_in_credit``
     - out
     - 1
     - One-cycle pulse: a word has left this quad's receive buffer of that link
   * - ``ring_a_out_credit``, ``ring_b_out_credit``
     - in
     - 1
     - The neighbour's credit pulse for words this quad sends on that link
   * - ``ctl_mimd``
     - in
     - 1
     - High from ``START`` until all four cores have halted; the quad returns to SIMD mode when it falls
   * - ``ctl_halt``
     - in
     - 1
     - Halt request (``HALT`` register)
   * - ``ctl_circuit``
     - in
     - 4
     - The quad's ``RING_CIRCUIT`` bits, loaded at ``START``
   * - ``st_halted``, ``st_trap``, ``st_busy``
     - out
     - 1
     - Core halted; trap flag; core running
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 4, 4
     - Scan (outputs low in the RTL)

In SIMD mode a ``LOAD`` drives ``mem0_ren`` and ``mem1_ren`` from E3 (SRAM edge
E4), and a ``STORE`` drives ``mem*_wen`` with ``mem*_wmask`` = 4'b0011 for an
even PE's half and 4'b1100 for an odd PE's, cleared for masked-off PEs. In
MIMD mode port 1 of SRAM *q*.0 fetches instructions, and SRAM *q*.1 serves
the core's loads (port 1) and stores (port 0). ``IMEM_WRITE`` writes through
``mem0_w*`` with all four mask bits set.

The address, data and mask registers of a port load only at an edge that also
sets that port's enable, so between accesses they hold their last values.
