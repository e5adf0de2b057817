Owatonna-VPU design plan
========================

Owatonna-VPU is the vision processor array of an automotive rear-camera chip.
It has 16 processing elements (PEs), each with a 16-bit datapath, and each PE
owns a strip of image columns. The chip's control processor sends one decoded
64-bit operation per cycle, and the array executes it in all 16 PEs at once, so
it retires 16 pixel operations per cycle. A START operation folds each group of
four PEs (a quad) into one RV32I core, and the four cores then run separate
programs and pass messages over the ring until they halt. A line-transfer unit
moves camera lines between the chip's 64-bit line bus and eight 512x32 SRAMs,
two per quad.

We build the array in sky130 (sky130hd cells) at 81 MHz, three times the
camera's 27 MHz pixel clock. Everything seen at the ports, the operation
encoding, the register map and the resets are given in the interface
specification. This plan covers how the design is built to meet it. The
faults found when the plan was reviewed, and their fixes, are listed in the
Owatonna-VPU design review.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - What it is
   * - ``vpu_top``
     - Top level. Four ``vpu_quad`` instances, eight SRAMs, the operation front
       end, the line-transfer unit, the register port and the status outputs.
   * - ``vpu_quad``
     - Hardened partition, placed four times. Four PEs, the quad controller that
       makes them one RV32I core, the ring switch and the memory port registers.
   * - ``clk``
     - Core clock, 81 MHz (12.345 ns), used by both levels.
   * - ``host_clk``
     - Host clock, 20 MHz (50 ns), asynchronous to ``clk``. It clocks the host
       side of the register port and nothing else.
   * - ``func``
     - Functional mode, with ``scan_mode`` and ``scan_en`` low.
   * - ``shift``
     - Scan shift, with ``scan_mode`` and ``scan_en`` high and both clocks at
       20 MHz (50 ns).

Setup uncertainty is 0.37 ns and hold uncertainty 0.05 ns in both modes. Setup
is signed off at the slow corner (ss, 1.60 V, 100 C, maximum RC), and hold also
at the fast corner (ff, 1.95 V, -40 C, minimum RC). The reset behaviour of each
clock domain is specified in the interface specification, section Resets. In
the design it comes down to two synchronizers at the top. The core reset is
released through a two-stage synchronizer in the south strip, and the quads
receive the synchronized copy on their ``rst_n`` pin. The request synchronizer
and the acknowledge registers of the register port take their reset from
``host_rst_n`` through a separate synchronizer, so a core reset cannot lose an
access that the host is still waiting for. That synchronizer takes the host
side's synchronized reset, not the pin, so the ``clk`` side leaves a host reset
only after the host side has.

Units and pipeline
------------------

Operation front end
~~~~~~~~~~~~~~~~~~~

``op_data`` is caught in the operation input register in the south strip (E0).
The issue stage decodes the operation, keeps a scoreboard of results that are
not yet produced (loads, multiplies and ring shifts), keeps a reservation table
of SRAM port cycles and drives the broadcast to the four quads from the issue
register (E1). The conditions under which it holds an operation are listed in
the interface specification, section Issue rules. The important design choice
is that an issued operation never stalls inside the array. No stall signal has
to run back across 16 PEs and four quads, and the issue stage is the only
place that decides.

It decides from its own registers and those of the operation input. The
control of the line-transfer unit sits at the ends of the south strip, up to
about 1.5 mm from the issue stage, and the broadcast register feeds four
quads, so line-unit state cannot pass the issue rules and reach the broadcast
register's load in one cycle. The line counts and the occupancy of the
``SEND_LINE`` queue are therefore counted in the issue stage, and the line
units' claims reach it through registers beside it (see `Line-transfer
unit`_).

Pipeline
~~~~~~~~

All operations follow the same schedule, counted from the edge that accepts
it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Where it is placed
   * - E0
     - Operation input register
     - South strip, at the ``op_*`` pins
   * - E1
     - Issue register, broadcast to the quads
     - South strip
   * - E2
     - Quad operation register
     - Quad
   * - E3
     - Operand registers, quad memory address and write-data registers, ring
       output registers
     - Quad
   * - E4
     - ALU result and flag, SRAM clock edge, ring receiving registers, first
       multiplier stage
     - Quad, SRAM
   * - E5
     - Top read register (SRAM read data), multiplier result
     - Gap or row strip beside the SRAM ``dout1`` pins, quad
   * - E6
     - Register file write
     - Quad

A SIMD load thus reaches the register file six cycles after the accepting edge,
on the seventh edge counting E0, when the issue rules do not hold it (a load
held behind a ``WAIT_LINE`` or by a line-unit claim is later by the cycles it
is held, and the limit is read as the latency of the pipeline). This meets the limit of seven cycles from
accept to PE register with one cycle in hand, which we keep for a repeater
stage on the broadcast if the placed wires need it. All operations that write
``rd`` do so at E6, so the single write port of the register file is not
contended, and results are forwarded from the execute stage, the E4 and E5
registers and the read data. The resulting distances (1 for ALU operations,
2 for ring shifts, 3 for multiplies and loads) are in the interface
specification, section Pipeline and forwarding.

PE
~~

Each of the four PEs in a quad has a 16-bit ALU (add, subtract, logic, compare,
minimum and maximum), a barrel shifter, a 16x16 multiplier in two stages, a
register file of ``RF_DEPTH`` 16-bit entries with two read ports and one write
port, and a condition flag for masked execution. ``RF_DEPTH`` is 16. It may be
set from 8 to 16, and it moves the quad area more than anything else.
Register-file entries are written through clock gates. One operand source
gives the PE number (4 x ``quad_id`` + local PE), so software can treat PEs
differently.

Quad controller and the RV32I core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In SIMD mode the quad controller decodes the broadcast operation into PE
controls. In MIMD mode it is the front end of one in-order RV32I core, with the
program counter, a sequential prefetch, decode, branch and the load and store
unit. We build the core from the four PEs rather than adding one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Core resource
     - Built from
   * - Registers ``x0`` to ``x31``
     - The four register files. Bit 4 of the register number selects PEs 0
       and 1 or PEs 2 and 3, and bits 3:0 the entry. Bits 15:0 are held in the
       even PE and bits 31:16 in the odd PE.
   * - Registers with ``RF_DEPTH`` = 8 (RV32E)
     - Bit 3 of the register number selects the PE pair and bits 2:0 the
       entry, so ``x8`` to ``x15`` land in PEs 2 and 3.
   * - 32-bit adder
     - The adders of PE 0 and PE 1, chained
   * - 32-bit shifter and comparator
     - The quad controller
   * - Instruction memory
     - SRAM *q*.0, port 1
   * - Data memory
     - SRAM *q*.1, port 1 for loads and port 0 for stores

The register files keep their contents across mode switches, so SIMD code can
pass values to the cores and read their results back. The core's treatment of
``ECALL``, illegal instructions, ``FENCE`` and misaligned accesses is given in
the interface specification, section Core.

Ring
~~~~

Each quad has two ring links, link A on its north edge and link B on its east
edge (in the quad's N orientation). A link carries 16 data bits and a valid bit
in each direction and one credit wire per direction, 36 wires in all. Stage 1
of the ring is the PE-to-PE switch inside the quad, and stage 2 is the boundary
switch at the link pins. A hop between quads is one cycle, register to
register. The word leaves a register, passes the stage-2 switch, the output
pin, the channel wire and the receiving pin and switch, and is caught in the
neighbour's receiving register.

In SIMD mode a shift reads its source between E2 and E3, loads the ring output
register of every PE at E3 and the receiving registers at E4. We load the
output registers of the PEs inside a quad at the same edge as those at the
edge of the quad, so all 16 results arrive together and the shift is forwarded
from E4 like any other result. The wrap PE (PE 15 on ``RSHR``, PE 0 on
``RSHL``) drives its ``rs3`` onto the wrap link. For example, a 3-tap
horizontal filter over a 64-pixel line (four row addresses) puts the pixel of
column 16\ *r* - 1 into ``rs3`` of PE 15 with a load from the previous row
address, and PE 0 then receives the correct left neighbour.

The quads are placed mirrored (see `Quad group`_), so they run their PE chains
in opposite directions. The strap ``quad_id`` tells each quad which of its
links is downstream (link B when ``quad_id[0]`` is 0, link A when it is 1).

In MIMD mode each direction of a link carries one 16-bit message word per cycle
under credit flow control. The receiver has a four-entry buffer, and the sender
starts with four credits. The credit loop is four cycles. A word loaded into
the sender's output register at edge *t* is caught by the receiver at
*t* + 1, the receiver's credit pulse is registered at *t* + 2 and the sender's
counter is updated at *t* + 3, so the credit spent at *t* loads another word
at *t* + 4. Four entries keep a link at one word per cycle because the
receiver takes a word straight from its input register while the buffer is
empty. A quad that passes a word through registers it twice, in the link's
input register and again in its output register, and a passed word has
priority over the core's own send.
The core reaches the ring through memory-mapped send and receive registers.
Circuits are written to ``RING_CIRCUIT`` and loaded into the switches at START.

Line-transfer unit
~~~~~~~~~~~~~~~~~~

PE *p* owns the image columns *x* with *x* mod 16 = *p*. One 64-bit beat holds
four pixels and belongs to the four PEs of one quad, beat *j* of a row goes to
quad *j*, and four beats make one row at one address across all eight SRAMs.
Input beats are collected in a beat register beside each quad's SRAM pair and
a full row is written in one cycle. Output reads a row in one cycle and streams
it in four beats. Input has three row buffers and output four.

The unit uses an SRAM cycle only where the issue stage has reserved neither
port of the SRAMs, so a line access and an array access never meet on one
word. At full rate each direction needs one SRAM cycle in every four beats
for long lines, and more for short ones: a line of *n* beats is
ceil(*n* / 4) rows, the last one short, so a line of five beats needs two
cycles in five. Rows that would otherwise stall the line bus claim the next
unreserved cycles, and the issue stage then holds a ``LOAD``, ``STORE``,
``IMEM_WRITE`` or ``START`` that would have used them. Claims may follow in
consecutive cycles, so the unit can take every SRAM cycle if the lines are
short enough to need it. With three input and four output row buffers this
keeps the line bus at one beat per cycle in each direction for lines of two
beats or more, whatever the operation stream does, apart from one lost output
cycle in a mix of lengths given with the read path below. Lines of one beat
(four pixels) need a row in every cycle and a row buffer for every cycle of the
read path, and run below one beat per cycle; software that sends them gets the
rate that ``make bench-review`` reports for them.

The claim is timed as follows. Each line unit works out in cycle *t* - 1 how
many of its rows must claim in cycle *t*, as if no row were granted in cycle
*t* - 1, and the issue stage registers the count (``in_need``, ``out_need``,
0 to 3), taking one off, down to zero, if a row of that unit was granted in
cycle *t* - 1. In
cycle *t* the issue stage counts the unreserved SRAM edges at *t* + 2 and
*t* + 3 (each is granted to any unit that asks, and each edge claimed in the
two cycles before is among them), and a unit claims when its count is larger.
The array must be in SIMD mode with no ``START`` in the issue register. The
issue stage then holds an operation at the head in cycle *t* that would
reserve the edge at *t* + 4. That edge is then free, and it is granted in
cycle *t* + 2 like any free edge (below). A held operation reserves nothing,
so in cycle *t* + 1 the edge at *t* + 4 is counted as unreserved and the same
row does not claim again; a second row claims in cycle *t* + 1 only if the
count is still larger.

The input counts its waiting rows (complete rows, and the short last row of a
line, that have no SRAM cycle yet), counting a beat placed in cycle *t* - 1 as
placed. A waiting row is urgent once a beat behind it has been taken from the
line bus, whether that beat is still in the pin, skid or beat register or has
been placed. The youngest waiting row is not urgent while no beat follows it,
so the last row of a line before a pause on the line bus waits for a free edge
rather than holding the stream.

The three input buffers are just enough for this. Claims free at most one
edge per cycle, and at most one row becomes urgent per cycle, so a row counted
in cycle *t* - 1 has its edge granted by cycle *t* + 2 whatever the operation
stream does, and its buffer can take a beat again in cycle *t* + 3. The
first beat behind the row is placed in cycle *t* at the earliest, and the
buffer is needed again when the two rows after it are full. With lines of two
beats or more those two rows hold at least three beats, because a row of one
beat ends a line of 4\ *k* + 1 beats and so follows a full row, and the next
line starts with at least two. The buffer is therefore needed in cycle
*t* + 3 at the earliest, with no cycle in hand. For example, a line of 9 beats
followed by a line of 2 ends in rows of 4, 1 and 2 beats, and the first beat
of the next line needs the buffer of the row of four exactly in the cycle in
which it comes free.

The output counts its rows in order: the rows of the line being read and of
the next queued line, each with its own number of beats. A row is urgent when
seven beats or fewer are in the buffers, in flight from granted reads or in
the rows before it, and only as many rows are counted as there are free
buffers. A beat that can leave in cycle *t* - 1 is counted as gone whatever
``lout_ready`` is, and so is a buffer whose last beat can leave then; that
can only bring a claim forward, and it keeps the pin out of the path. When
``lout_ready`` stays low from then until the grant, every buffer may still be
held at the claimed edge, and the edge goes unused. Such a claim costs one
held operation and nothing else, except in lines of 2 or 5 beats through a
long stall, where the output can claim every third cycle and each claim holds
an operation (Owatonna-VPU design review, DR-35). Otherwise every claimed edge is
used. The output takes the next queued line in the cycle in which the last row
of the line before is granted, so its first row can be granted in the next
cycle.

Every free edge is granted, urgent or not. In each cycle *g* in which the
edge at *g* + 2 is unreserved, the array is in SIMD mode and no ``START`` is
in the issue register, the issue stage grants that edge to each unit that
asks for it, and nothing is held for it. The input asks while a complete row
(or the short last row of a line) is waiting or completes in cycle *g*. The
output asks while a line is being read and one of its four row buffers is
free, counting rows that have been granted and not yet drained, so a row is
never read into a full one. A grant loads the line port registers beside each
SRAM pair at edge *g* + 1, and the SRAMs take the access at edge *g* + 2. The
port registers hold only the row address and the buffer number. The write data
comes from the row buffer in the cycle before edge *g* + 2, so a row that
completes in cycle *g* is written with its last beat. A queued line leaves the
queue when it is taken, and it takes ``LOUT_BASE``, ``LOUT_STRIDE`` and
``LOUT_BEATS`` then, so a line queued behind a zero-beat line is taken only
after that one has been counted. Rows of the next queued line are counted
only while ``LOUT_BEATS`` is not zero.
For example, the last row of a line before a pause on the line bus is written
at the first free edge, at the latest while a ``WAIT_LINE`` for that line
holds the stream. Under a stream with a ``LOAD`` in every cycle, eight lines
of each length from 2 to 20 beats kept one beat per cycle in each direction
(``make bench-review``, run ``lengths``), and so did lines of 5, 9 and 13 beats
each followed by lines of 2 and 3 beats (bench run ``line_rate``).

One SRAM edge can carry an input row write on port 0 and an output row read
on port 1. When both units ask in the same cycle, both are granted the same
edge, so the two directions never compete for a cycle. Their rows differ as
long as software sends an input slot only after ``WAIT_LINE`` has seen its
line, and releases it only after ``WAIT_SENT``. Because no grant is made from
the cycle in which ``START`` is in the issue register, the last line access
before a ``START`` falls before the array enters MIMD mode. A row still
waiting stays in its buffer through the MIMD run and is written afterwards.

A line of no beats (``LOUT_BEATS`` = 0) leaves the queue only when every beat
of the lines before it has left the ``lout`` registers, and is counted in
``LOUT_COUNT`` then, so ``WAIT_SENT`` never passes a line that is still
leaving.

A claim does not stop an operation that is already on its way. ``op_ready``
for cycle *t* is loaded at edge *t*, before the issue stage sees the claim,
so an operation can be transferred at edge *t* + 1 while the head is held.
The operation input therefore has a skid register behind the input register.
The held head moves into the skid register and stays the head, and a new
operation waits in the input register. ``op_ready`` is loaded high whenever
it was low and the input register will be empty, so an accepted operation is
never overwritten and at most one operation enters behind a held one. While a
held operation waits with nothing behind it, ``op_ready`` is therefore high in
every other cycle (interface specification, section Issue rules).

An output row passes three registers between the SRAM and the pins (the read
register, the output row buffer and ``lout_data``), so its first beat can be
transferred four edges after the SRAM edge. With a claim in cycle *t*, the
edges are as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Register
     - Where it is placed
   * - *t* + 3
     - Line port registers, loaded by the grant in cycle *t* + 2
     - Lane beside each SRAM pair
   * - *t* + 4
     - SRAM clock edge
     - SRAM
   * - *t* + 5
     - Read register (``dout1``)
     - Beside the SRAM's ``dout1`` pins
   * - *t* + 6
     - Output row buffer
     - Lane beside each SRAM pair
   * - *t* + 7
     - ``lout_data``, through the beat multiplexer of the four lanes
     - Output control
   * - *t* + 8
     - Earliest transfer at the pins
     -

The threshold of seven counts the beats in the row buffers after the beat
that moves to ``lout_data`` in the cycle before the claim, so the beat on
``lout_data`` and the moving one are not in it. With ``lout_ready`` high the claimed row
reaches its buffer at *t* + 6 and its first beat is needed on ``lout_data``
only at *t* + 8, which leaves one cycle in hand. Under a ``LOAD`` in every
cycle, lines of 64 beats kept one beat per cycle with one more register in this
path, and with two more the output was idle one cycle in nine. For lines of 2
and 5 beats the four buffers, not the threshold, decide when a row can claim,
and they leave no cycle in hand: a line of 4\ *k* + 1 beats followed by lines
of 2 beats (a change of ``LOUT_BEATS`` between queued lines) loses one cycle. The path from the row
buffers of the west lanes to ``lout_data`` is one cycle across the die, and
its timing is part of the top's closure.

Software orders the two streams. ``WAIT_LINE`` holds the stream until a line
has arrived, ``RELEASE_LINE`` frees the oldest input slot once the array has
finished reading it, ``SEND_LINE`` queues an output slot (up to four), and
``WAIT_SENT`` holds the stream until a queued line has left. ``lin_ready`` is
low while all input slots hold an unreleased line, and a slot may be reused
for output, or the array may enter MIMD mode, only after ``WAIT_SENT`` has
confirmed that its line has gone. The slot arithmetic is in the interface
specification, section Line-transfer unit.

Mode switch
~~~~~~~~~~~

``START`` issues once the pipeline is empty. It starts the four cores at one
program counter, loads the ring circuits, clears every receive buffer, link
register and pass-through register and sets the credit counters full. Clearing
at START is needed because a core may halt with words unread, and the next
MIMD run must not see them. ``op_ready`` stays low while the cores run. The
array returns to SIMD mode in the cycle after all four cores have halted,
either by themselves or after the host writes ``HALT``. ``IMEM_WRITE`` writes
one 32-bit word at the same address of all four instruction SRAMs, which is how
programs are loaded.

Register port
~~~~~~~~~~~~~

The host uses a four-phase ``cfg_req``/``cfg_ack`` handshake on ``host_clk``.
The request crosses into ``clk`` through a synchronizer wrapper, the access is
done there, and the acknowledge crosses back. The address, data and write
enable are held stable by the handshake, so they cross without synchronizers
and need no reset. ``cfg_ack`` rises four ``host_clk`` edges after the
request is taken (three in a narrow phase of ``clk``), which is of no concern for a port used only for set-up and status. The register map is
in the interface specification, section Register port.

On ``clk`` the port sits between two reset domains, the register file on the
core reset and the acknowledge registers on the host reset. The access is run
by registers without reset (``access``, ``done``, ``served`` and
``read_sample``), so neither reset can change a D input or load enable of the
other domain between ``clk`` edges. A reset that lands on their edge leaves an
access whole or not done, and ``done`` samples the core reset one edge after
the read value is taken, so a value taken during a core reset is never
acknowledged. The host-side request clears at the first ``host_clk`` edge of a
host reset, which keeps the held registers from reloading before a cut access
has written them. The ``clk`` side is released from the host side's
synchronized reset, two ``clk`` edges after the host side leaves reset, so by
then the request has cleared and an access that the ``clk`` side completed is
not taken again, however short the pulse on ``host_rst_n``.

Memories
--------

The eight SRAMs are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (512 words of
32 bits, port 0 read-write, port 1 read-only, 683.1 x 416.5 um) behind one
wrapper module. Quad *q* owns SRAMs *q*.0 and *q*.1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SRAM
     - SIMD mode
     - MIMD mode
   * - *q*.0
     - Pixels of PEs 4\ *q* (bits 15:0) and 4\ *q* + 1 (bits 31:16)
     - Instructions
   * - *q*.1
     - Pixels of PEs 4\ *q* + 2 and 4\ *q* + 3
     - Data

Loads and fetches use port 1. Stores and ``IMEM_WRITE`` use port 0. The macro
drives its read data after the falling edge of its clock, and we catch it in a
top read register placed beside the ``dout`` pins at the next rising edge. The
pins can drive at most 27.6 fF, which rules out any route to the logic channel,
so each ``dout`` edge faces a row of standard cells. Addresses and write data
come straight from quad registers across the channel through the top port
multiplexer.

The macro has only a typical Liberty view. For timing at the slow corner we
scale its arcs by the typical-to-slow ratio measured on standard cells and add
10% on top (see `SRAM read half cycle`_). Figures that rest on this
scaling are estimates.

Ports and budgets
-----------------

The port lists are in the interface specification. Here we give where each
group sits and its delay budget, as a share of its clock period. Minimum input
and output delays are 0 ns. Ports are driven by ``sky130_fd_sc_hd__buf_2`` and
loaded with 20 fF.

.. list-table:: Top-level interfaces
   :header-rows: 1
   :widths: 20 15 15 25 25

   * - Interface
     - Clock
     - Edge
     - Input and output delay
     - Left for the path inside
   * - Operation link
     - ``clk``
     - South
     - 45%, 5.56 ns
     - 6.42 ns
   * - Status
     - ``clk``
     - South
     - 45% output, 5.56 ns
     - 6.42 ns
   * - Line bus in
     - ``clk``
     - West, south end
     - 40%, 4.94 ns
     - 7.04 ns
   * - Line bus out
     - ``clk``
     - East, south end
     - 40%, 4.94 ns
     - 7.04 ns
   * - Register port
     - ``host_clk``
     - South
     - 40%, 20.0 ns
     - 29.63 ns
   * - Scan
     - shift clock
     - South
     - 40% of 50 ns, 20.0 ns
     - 29.63 ns

The path inside is the period less the budget and the setup uncertainty, for
example 12.345 - 5.556 - 0.37 = 6.42 ns for the operation link. The operation
link gets the larger share because its source is across the die.

The quad has one netlist and one constraint set for all four placed contexts.
Its ring budgets are fixed by the neighbour quad and never move. The other
budgets are first written from this floorplan, revised once from flat timing,
and both versions are kept in the quad constraint set with a reason for each
change. The first budgets are these.

.. list-table:: Quad interfaces (first budgets)
   :header-rows: 1
   :widths: 30 15 25 30

   * - Interface
     - Edge (N)
     - Budget outside the quad
     - Reason
   * - Ring A, ring B
     - North, east
     - 8.0 ns in, 8.0 ns out
     - Fixed, see `Ring hop`_
   * - Broadcast ``op_*``
     - West
     - 4.0 ns in
     - Up to about 1.5 mm of repeated wire from the south strip
   * - Memory address, enables, write data
     - West
     - 5.0 ns out
     - Channel wire, port multiplexer, SRAM setup
   * - Memory read data
     - West
     - 3.5 ns in
     - From the read register beside the SRAM
   * - ``ctl_*``, ``st_*``, ``quad_id``, ``rst_n``
     - West
     - 4.0 ns
     - Registers in the south strip, as for the broadcast
   * - Scan
     - West
     - 40% of the period
     - As at the top
   * - ``clk``
     - North-east corner
     -
     - Meets the other quads' clock pins at the group centre

The budgets were revised once, from flat timing of the routed levels with
sign-off's extraction (``make flat-timing`` on the databases of commit
73d2188, before the quad was rebuilt). The outside delay is the latest
arrival at a quad pin of the group, or the latest required time at an output
pin, counted from the mean clock arrival at the quad's registers, over all
four quads at ss_100C_1v60. The revised set is in force, and the quad
constraint set keeps the first one beside it (``QUAD_BUDGETS=first``).

.. list-table:: Quad interfaces, first and revised budgets
   :header-rows: 1
   :widths: 18 10 24 10 38

   * - Ports
     - First
     - Flat timing, routed levels
     - Revised
     - Reason
   * - ``op_valid``, ``op_data``
     - 4.0 ns
     - 7.030 ns outside (``u_quad3``)
     - 7.5 ns
     - The broadcast register feeds four quads, and its wire to the farthest
       quad took 3 ns more than its share. The quad registers the operation
       at its pins, so 4.5 ns inside is ample.
   * - ``ctl_mimd``, ``ctl_halt``, ``ctl_circuit``
     - 4.0 ns
     - 7.467 ns outside, +0.419 ns slack (``u_quad3`` ``ctl_mimd``, the
       worst top-to-quad path)
     - 5.5 ns
     - The mode and halt registers sit in the south strip. The quad's halt
       path into the core's pipeline needs about 6.1 ns inside, so the quad
       cannot take the whole measured delay. The top must deliver ``ctl_*``
       within 5.5 ns, which flat timing checks.
   * - ``rst_n``
     - 4.0 ns
     - 3.630 ns outside
     - 4.0 ns
     - Unchanged, within its budget
   * - ``mem0_rdata``, ``mem1_rdata``
     - 3.5 ns
     - 3.160 ns outside
     - 3.5 ns
     - Unchanged, within its budget
   * - ``mem0_*``, ``mem1_*`` outputs
     - 5.0 ns
     - 3.414 ns outside
     - 5.0 ns
     - Unchanged, within its budget. The SRAM's setup is an estimate (see
       `SRAM read half cycle`_), so the margin stays.
   * - ``st_halted``, ``st_trap``, ``st_busy``
     - 4.0 ns
     - 6.126 ns outside
     - 6.5 ns
     - The status registers in the south strip are far from the upper quads.
       The quad drives ``st_*`` from registers, so 5.5 ns inside is ample.
   * - ``quad_id``
     - 1.0 ns
     - No timed path in the revised set (8 tie cells)
     - Setup not timed, hold kept
     - A strap tied to constants, so it never switches. The bench asserts
       that it holds from reset on, and flat timing checks that the tie
       cells start no timed path.
   * - ``scan_*``
     - 40%
     - Func: -1.043 ns hold from ``scan_in[1]``, -1.403 ns setup into
       ``scan_out[1]`` (first set); +0.567 ns and +2.591 ns after the change
     - 40%
     - Unchanged in shift. In func the top holds ``scan_en`` low, so the
       chains never shift. The top's ``scan_out`` setup is not timed in func
       (the bench asserts ``scan_en`` low while ``scan_mode`` is low), and
       head lockups at the top give the hold.
   * - Ring A, ring B
     - 8.0 ns
     - +4.514 ns setup, +0.661 ns hold on the hops
     - 8.0 ns
     - Fixed

The record of the revision, with excerpts of the reports, is the run record
"Quad budgets, revised once".

Floorplan
---------

The floorplan follows the data flow. Operations and the register port arrive
at the south edge, lines come in on the west and leave on the east, and each
quad sits between its two SRAMs and its ring neighbours.

.. list-table:: Regions, west to east and south to north
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - South strip, about 150 um high across the die
     - Operation front end, register port, status, reset synchronizers and the
       control of the line-transfer unit. ``lin`` pins at its west end,
       ``lout`` pins at its east end, all other pins on the south edge.
   * - SRAM columns, west and east
     - Four SRAMs each, with 60 um gaps between them and a 60 um row strip
       above each column. The gaps and strips hold the read registers.
   * - Logic channels, about 200 um
     - One between each SRAM column and the quads. Port multiplexers, beat and
       row registers and broadcast repeaters for the two quads on that side.
   * - Quad group
     - Four quads in a 2x2 group with 20 um plain channels between them.

Quad outline
~~~~~~~~~~~~

The quad is sized at 50% utilization. We plan with 16,000 cells at about
10 um\ :sup:`2` each, which gives 16,000 x 10 / 0.50 = 320,000 um\ :sup:`2`,
and take 400 x 800 um (aspect 2) so that the long west edge faces the two
SRAMs of the quad. The measured cell area replaces the planning figure at the
first synthesis, and the die outline is fixed at RTL freeze at about 1.3:1.

Sizes at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis replaced the planning figures (commit 6ae758c, flow
reports of ``make quad-cts`` and the top's placement run).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Planned cells
     - Flow synthesis
     - Area-mapped trial
   * - ``vpu_quad``, ``RF_DEPTH`` = 16
     - 16,000
     - 31,850 (186,274 um\ :sup:`2`)
     - 16,452 (140,167 um\ :sup:`2`)
   * - ``vpu_quad``, ``RF_DEPTH`` = 8
     -
     -
     - 14,513 (120,297 um\ :sup:`2`)
   * - ``vpu_top`` logic
     - 11,000
     - 9,339
     - 6,914

The flow synthesizes the quad without ABC's technology mapping (``-noabc``),
because ABC's area mapping with the stock adders left the placed quad 7.9 ns
short of the period, against 1.3 ns without it. That netlist is built from
small gates, so it counts about twice the cells of the area-mapped trial for
a third more area. No register-file depth brings it near 16,000 cells (depth
8 saves about 12%), so ``RF_DEPTH`` stays at 16 and the planned size is
corrected instead: about 32,000 cells per quad in the flow's mapping (the
locked ceiling) and about 137,000 for the whole array. The top logic comes in
below its estimate, and nothing was added to reach it.

The quad outline follows from the measured area: 186,992 um\ :sup:`2` at 50%
is 374,000 um\ :sup:`2`, laid out as 435.6 x 867.1 um (core 431.0 x 862.2 um).
The die then grows to 2,678.58 x 2,080 um (1.29:1) to keep the 200 um logic
channels, with the quad group at x 893.78 to 1,785.26 um.

That first outline placed but did not route. Global placement reported a
congestion of 1.37, and global routing overflowed on met2 and met4 over the
register files and multipliers with every layer adjustment tried. The quad is
now sized at 42% (475.7 x 947.4 um), where global routing has no overflow.
After the freeze we tried recipes that map closer to 16,000 cells (runs record
"vpu_quad: synthesis recipes at 50%"). ABC's delay script without the
full-adder map gives 17,538 cells with Brent-Kung carries and meets timing at
placement, but at 50% it overflows in the same spots, over the register
files, which every recipe maps to the same flip-flops and read multiplexers.
The full-adder map brings the count to 15,459 and misses timing by 3 ns. So
the planned size stays at about 32,000 cells in the flow's recipe, and the
quad at 42%.
Two such quads stacked with their channel need about 1,915 um of the 1,930 um
above the south strip, so the top's floorplan and the die outline are derived
again before RTL freeze.

Die size
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Width (um)
     - Height (um)
   * - SRAM columns, 2 x 683.1
     - 1,366.2
     -
   * - Logic channels, 2 x 200
     - 400
     -
   * - Quads, 2 x 400 wide
     - 800
     -
   * - Central channel
     - 20
     -
   * - South strip
     -
     - 150
   * - SRAMs, 4 x 416.5
     -
     - 1,666.2
   * - Gaps between SRAMs, 3 x 60
     -
     - 180
   * - Row strip above the column
     -
     - 60
   * - Sum
     - 2,586.2
     - 2,056.2
   * - First cut with edge margins
     - about 2,600
     - about 2,080

The first cut is 1.25:1. The quad group is 2 x 800 + 20 = 1,620 um high, which
leaves about 286 um of the 1,906 um above the south strip. We centre the group
there, so about 140 um above and below it are left for the broadcast repeaters
and for the turn of the line buses into the logic channels.

The top has about 11,000 cells (110,000 um\ :sup:`2`), which is small against
the regions above. The sizes of those regions come from wiring and from the
SRAM pins, not from cell area.

Die outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen with the first full pass (runs/rtl_freeze.rst), and the
die outline follows from the frozen quad and the routed floorplan. The flow's
synthesis of the frozen quad has 190,897 um\ :sup:`2` of cells. Sized at the
planned 50% and aspect 2, its core would be 436.9 x 873.8 um and the block
440.9 x 877.8 um with the 2 um core margin. The top regions around it were
set by global routing (runs/top_route_2.rst), and they are the same whatever
the quad's size.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Quad at 50%
     - Quad at 42% (built)
     - Note
   * - Quad block (um)
     - 440.9 x 877.8
     - 480.6 x 957.3
     -
   * - Width: 2 SRAM columns, 2 logic channels of 360 um, 2 quads, 20.24 um cross, 2 x 10.12 um margins
     - 3,008.5
     - 3,087.9
     - built die 3,088.38 um
   * - Height: 10.88 um margin, 300 um south strip, 2 quads with 21.95 um between the rows, SRAM column overhang, 60 um row strip, 10.08 um margin
     - 2,285.3
     - 2,364.8
     - built die 2,362.88 um
   * - Aspect ratio
     - 1.32:1
     - 1.31:1
     -
   * - Die area (mm\ :sup:`2`)
     - 6.88
     - 7.30
     -

At 50% the quad first did not route (runs/quad_route_1.rst), so release 1.0
was built on the 42% quad and the 7.30 mm\ :sup:`2` outline.

Die outline with the quad at 50%
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quad now starts at 50% with ABC's delay mapping (17,538 cells, 166,934
um\ :sup:`2`) and each register file in a placement region of its own
(runs record "vpu_quad: synthesis recipes at 50%", section Register files at
50%). The block is 411.48 x 818.96 um.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Width (um)
     - Height (um)
   * - 2 SRAM columns of 683.1 um, 2 logic channels of 360 um, 2 quads, the
       20.24 um cross and 2 x 10.12 um margins
     - 2,950.09
     -
   * - 10.88 um margin, 300 um south strip, 2 quads with 21.12 um between
       the rows
     -
     - 1,975.36
   * - SRAM column (3 x 538.2 + 416.54 um) centred on the group, so 185.14 um
       above it, then 61.74 um of rows (the row strip, at least 60 um) and a
       10.08 um margin
     -
     - 256.96
   * - Die
     - 2,950.09
     - 2,232.32
   * - Area and aspect ratio
     - 6.59 mm\ :sup:`2`
     - 1.32:1

The height snaps to whole rows. With the smaller quad the SRAM columns, and
not the quads, set the height. Their lower ends reach 180.72 um into the south
strip beside the logic channels, which leaves the crossing below the group as
it was.

The logic channels and the south strip keep the widths that global routing
set for them (runs/top_route_2.rst). The top's standard cells take about
0.29 mm\ :sup:`2` (the trial's placed design area less the macros), under a
fifth of the 1.59 mm\ :sup:`2` of the two channels, so it is their wiring and
not their cells that sizes them. A
trial of this outline to global route, on quad views taken after the quad's
clock tree (``build/top_A1``, 4 threads), reported 615 overflow units in the
flow's first route against 427 for the 7.30 mm\ :sup:`2` outline, and setup
+0.321 ns and hold +0.019 ns at the end of the stage. So there is no wiring
margin to give back. We did not try narrower channels.

Quad group
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Quad
     - Position
     - Orientation
     - Faces
   * - 0
     - South-west
     - N
     - Link B east to quad 1, link A north to quad 3
   * - 1
     - South-east
     - FN
     - Link B west to quad 0, link A north to quad 2
   * - 2
     - North-east
     - S
     - Link A south to quad 1, link B west to quad 3
   * - 3
     - North-west
     - FS
     - Link B east to quad 2, link A south to quad 0

With these orientations the north and east edges of all four quads face the
central cross, and the west edge faces the SRAM column on its side. The ring
closes between abutting pins (0 to 1 on the B edges, 1 to 2 on A, 2 to 3 on B,
3 to 0 on A), which matches the downstream rule of ``quad_id[0]``. The
clock pin at the north-east corner of the N quad lands at the centre of the
group in all four orientations.

Neighbours are mirror images across the channel, so each ring pin faces the
pin of the same name in the neighbour (``ring_b_out[i]`` faces
``ring_b_out[i]``). We place ``ring_*_out[i]`` and ``ring_*_in[i]`` on
neighbouring tracks, and each link wire then crosses the 20 um channel with one
jog of one track. The central channels carry only these 36 wires a link and the
clock trunk, which is why they can stay plain and well under the 25 um limit.

Each quad uses the two SRAMs of its column that lie beside it. In the column
the SRAMs occupy about y = 150 to 1,043 um (lower pair) and 1,103 to 1,996 um
(upper pair), and the quads about 293 to 1,093 um and 1,113 to 1,913 um, so
the two SRAMs of a quad are at different distances from its memory pins.

The west column is flipped (FN) so that the port-0 control pins (``clk0``,
``csb0``, ``web0``, ``addr0``) face the quads, and the east column stands N for
the same reason. ``dout1`` is on the north edge of the macro and ``dout0`` on
its south edge. The port-1 read registers of an SRAM therefore sit in the gap
above it, or in the row strip for the top SRAM of a column, and those of
port 0 in the gap below it, or in the south strip for the bottom SRAM.

Logic channels
~~~~~~~~~~~~~~

Each logic channel carries the 64-bit line write bus, the 64-bit line read
bus, the 65-bit broadcast and the control and scan of the upper quad, about
230 vertical signals. Vertical routing in the top is on met2 (pitch 0.46 um)
and met4 (pitch 0.92 um).

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Channel width
     - met2 tracks
     - met4 tracks
     - Total
     - Usable (75%)
     - Use by 230 signals
   * - 200 um (plan)
     - 434
     - 217
     - 651
     - about 490
     - 47%
   * - 60 um (first draft)
     - 130
     - 65
     - 195
     - about 146
     - over 150%

We count 75% of the tracks as usable after the met4 power straps, cell pins and
vias. The beat registers sit beside each quad's SRAM pair, so a column carries
one write bus and one read bus and not a copy for each quad.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Pins
     - Edge
   * - ``op_*``
     - 66
     - South
   * - ``cfg_*``
     - 83
     - South
   * - ``stat_*``
     - 7
     - South
   * - ``scan_*``
     - 18
     - South
   * - Clocks and resets
     - 4
     - South, ``clk`` at the middle
   * - ``lin_*``
     - 67
     - West, within the south strip
   * - ``lout_*``
     - 67
     - East, within the south strip

The 67 line pins fit on the 150 um of edge beside the strip with room to spare
(220 met3 tracks). The quad has 263 pins on its 800 um west edge, 36 on the
north edge (link A), 36 on the east edge (link B) and its clock pin.

Timing budgets
--------------

Ring hop
~~~~~~~~

The ring ports have 8.0 ns input and output delay (65% of the period). Each
side of a hop therefore has 12.345 - 8.0 - 0.37 = 3.975 ns inside its quad,
from the sending register to the pin or from the pin to the receiving
register. The two sides use at most 7.95 ns of the 11.975 ns available, and the
remaining 4.0 ns covers the 20 um channel wire (a few tens of picoseconds) and
the skew between neighbouring quads (at most 0.6 ns). The margin is deliberate,
because this budget does not move and a hop that fails cannot be fixed by a
pipeline stage.

SRAM read half cycle
~~~~~~~~~~~~~~~~~~~~

The SRAM drives ``dout`` after the falling edge, so the path to the top read
register has half a period.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Half period
     - 6.17
   * - Less setup uncertainty
     - 5.80
   * - Clock to ``dout``, typical view at 27.6 fF
     - 0.53
   * - Typical-to-slow ratio of ``sky130_fd_sc_hd__dfxtp_1`` clock to Q
     - 2.18
   * - Clock to ``dout`` at the slow corner, 0.53 x 2.18 x 1.10
     - 1.27
   * - Read register setup at the slow corner
     - about 0.3
   * - Left for the wire from pin to register (estimate)
     - about 4.2

The ratio is read at the middle entry of the flip-flop's delay table in the
ss 1.60 V 100 C and tt 1.80 V 25 C Liberty files. Buffers, inverters and NAND
gates give 2.0 to 2.1 at the same entry, so we plan with the largest. The top
constraints use the ratio as measured there. The register sits within the
60 um gap or strip, and the wire takes well under 0.1 ns.

Other paths
~~~~~~~~~~~

The address path runs from the quad memory register (E3) to the SRAM edge (E4)
and has a full period, 12.345 - 0.37 - 0.25 (SRAM setup, scaled) = 11.7 ns. The
broadcast runs from the issue register in the south strip to the quad operation
register, up to about 1.5 mm with repeaters. We estimate both under 3 ns at the
slow corner. If the broadcast does not fit once placed, the spare pipeline cycle
takes a repeater register.

Clock
-----

``clk`` enters at the middle of the south edge. A trunk runs up the central
vertical channel, about 1,100 um, to the centre of the quad group, where the
four quad clock pins meet. The four quads see equal top wire, and because they
share one netlist and one clock tree, the skew between neighbouring quads'
ring registers comes mainly from variation and is small against the 0.6 ns
limit.

Top registers and the 16 SRAM clock pins (``clk0`` and ``clk1`` of eight
macros) hang on separate branches. We balance these branches against the
latency from the quad clock pin to the quad's port registers, as given by the
quad's timing view, so that the top registers that talk to the quads see the
same clock as the quad registers at the other end. ``host_clk`` has a small
separate tree in the south strip.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Limit
     - Estimate
   * - Insertion from ``clk`` to any register
     - 6.0 ns
     - about 3.5 ns
   * - Skew between neighbouring quads' ring registers
     - 0.6 ns
     -

The estimate is about 1.5 ns of repeated trunk and about 2 ns of quad tree at
the slow corner. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a
wrapper, with their test enable on ``scan_en``.

Power
-----

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add, we share the limit out as 1.0% inside the quad and 2.0% in the top grid.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share
     - At 1.8 V
   * - ``vpu_quad``
     - 1.0%
     - 18 mV
   * - ``vpu_top``
     - 2.0%
     - 36 mV
   * - Total
     - 3.0%
     - 54 mV

Each SRAM is counted at 5 mW (40 mW, about 22 mA, for the eight). The quad
grid has met1 rails and met4 straps and brings its power pins out on the met4
straps. The top carries power on met4 and met5, with met5 crossing the quads
and the SRAMs and dropping onto their met4. The top grid is fed where the
chip's grid would feed it, given as the sources of the top's sign-off
configuration, and not over every strap. In the top's IR check each quad is a
macro with the power measured in the quad's workload power run.

Scan
----

The design has full scan.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Level
     - Chains
     - Contents
   * - ``vpu_quad``
     - 4
     - The quad's flip-flops, ``scan_in[3:0]`` to ``scan_out[3:0]``
   * - ``vpu_top``
     - 8
     - The 16 quad chains and the top flip-flops, ``scan_in[7:0]`` to
       ``scan_out[7:0]``. The ``host_clk`` registers form a separate
       chain.

The top RTL connects the quad chains. Each ``clk`` chain starts at its
``scan_in`` port and runs through its share of the 16 quad chains, taken from
the logic channel that the quads' scan pins face, and the end of that segment
drives ``scan_out``. The flow then stitches the top's own flip-flops in after
the segment, in front of ``scan_out``. Every quad input therefore has the same
source in the RTL, the synthesised netlist and the layout.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Chain
     - Segment in the RTL
     - Added by the flow
   * - 0
     - Lockup, ``u_quad0`` chains 0, 1, 2
     -
   * - 1
     - Lockup, ``u_quad0`` chain 3, lockup, ``u_quad3`` chains 0, 1
     -
   * - 2
     - Lockup, ``u_quad3`` chains 2, 3
     - Lockup, the west quarter of the ``clk`` flip-flops
   * - 3
     -
     - The south half of the ``clk`` flip-flops
   * - 4
     - Lockup, ``u_quad2`` chains 2, 3
     - Lockup, the east quarter of the ``clk`` flip-flops
   * - 5
     - Lockup, ``u_quad1`` chain 3, lockup, ``u_quad2`` chains 0, 1
     -
   * - 6
     - Lockup, ``u_quad1`` chains 0, 1, 2
     -
   * - 7
     -
     - The ``host_clk`` flip-flops

A lockup latch goes wherever a chain passes from one quad to another or
between a quad and the top's flip-flops, and at the head of each chain that
starts in a quad, where the ``scan_in`` budget counts from the top's
registers and the quad's flip-flops are clocked later. It is open while ``clk`` is low and
holds each bit for half a cycle against the difference in clock insertion
between the quad and the top. The RTL holds the lockups between quads
(``vpu_scan_lockup``) and the flow adds the others. With ``scan_mode`` high
the reset wrapper passes ``rst_n`` and ``host_rst_n`` around their
synchronizers to the top and the quads, so a pattern shifted through a
synchronizer cannot reset the design in mid-shift. No chain ends on the first
stage of a synchronizer. The quad declares its scan ports in its RTL so that
LEF and RTL agree, and its outputs are low there until its own flow stitches
its chains.

Sign-off configuration
----------------------

Each level has a sign-off configuration that includes its locked limits.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - ``vpu_quad``
     - ``vpu_top``
   * - Clocks, ``func``
     - ``clk`` 12.345 ns
     - ``clk`` 12.345 ns, ``host_clk`` 50 ns
   * - Clocks, ``shift``
     - 50 ns
     - 50 ns
   * - Uncertainty (hold, setup)
     - 0.05, 0.37 ns
     - 0.05, 0.37 ns
   * - Cell ceiling
     - 32,000 (twice 16,000)
     - 22,000 (twice 11,000)
   * - IR drop
     - 1.0%
     - 2.0%
   * - Signal routing
     - met1 to met4
     - met1 to met4
   * - Power routing
     - met4
     - met4 and met5
   * - Port budgets
     - Not locked, set by the project
     - Operation link 45%, line bus 40%, register port 40%
   * - Macro power
     -
     - 5 mW per SRAM, ``vpu_quad`` from its workload power run
   * - Goal
     -
     - ``bench_ops_per_cycle`` at least 16.0

The bench workload prints ``FIGURE ops_per_cycle N``, where N is 16 times the
operations accepted per cycle over a window of at least 1,000 cycles. In that
window ``op_valid`` is held high with a stream free of true dependences on
unproduced results, and the line-transfer unit runs. The goal of 16.0 means
that no cycle in the window may stall, so the workload leaves SRAM cycles for
the line unit. The top constraints scale the SRAM arcs at the slow corner as
described under `SRAM read half cycle`_. Quad port budgets, utilization, skew
between quads, insertion and the ring hop are checked by project scripts.

Verification
------------

The interface specification and the reference model come first, and the RTL
follows them. The top-level testbench is self-checking, is written from the
specification by someone other than the author of the RTL, and takes its
expected results from the reference model. It is one bench with a run per
subject, selected by ``+test=NAME``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``simd_arith``
     - All arithmetic operations, the masks and operand sources, and
       back-to-back operations of mixed latency with dependent uses at the
       shortest distance
   * - ``ring``
     - Shifts across every quad boundary and the wrap in both directions, a
       dependent use right after a shift, and a 3-tap filter checked at
       columns 16\ *r* and 16\ *r* + 15
   * - ``line_mem``
     - Line transfer during loads and stores at the same row slots, and a line
       width that is not a multiple of 16
   * - ``line_flow``
     - Input held by unreleased slots, output held by a full queue, slot
       reuse after ``WAIT_SENT``, the input slot of each line across changes
       of ``LIN_SLOTS`` through every count from 1 to 15, and input held while
       ``LIN_SLOTS`` is 0
   * - ``mem_heavy``
     - An operation stream that uses the SRAMs in most cycles while lines move
       at full rate, with the line beats per cycle measured
   * - ``line_rate``
     - Lines with short last rows at full rate in both directions under loads
       and stores, and input lines of 5, 9 and 13 beats each followed by lines
       of 2 and 3 beats under a ``LOAD`` in every cycle, with ``lin_ready``
       high throughout
   * - ``mimd``
     - A program with message exchange between cores at full message rate,
       using the core number
   * - ``mode_switch``
     - Two MIMD runs back to back with unread messages, ``HALT`` from the host,
       and circuits written while START is pending
   * - ``reset_core``
     - A core reset in mid-traffic, in mid-line and in mid-access, with an
       operation, a beat and an access in the first cycle after it
   * - ``reset_host``
     - A host reset in mid-access, with an access in the first cycle after it
   * - ``workload``
     - The sustained workload, with the line bus stalled and gapped. It prints
       ``ops_per_cycle`` and the line beats per cycle, and gives the activity
       for power.

Every run of the top-level bench holds ``scan_mode`` and ``scan_en`` low and
asserts that ``scan_en`` never rises while ``scan_mode`` is low. It drives
``scan_in`` with a pseudo-random pattern instead of zeros, so in a gate-level
run a scan flop that took its SCD input in func mode would break the expected
results.

The top-level bench may look only at the pins of ``vpu_top``, also when it
checks the quad. A second bench, ``vpu_quad_tb``, therefore drives the quad's
own ports with random operation streams and MIMD runs of random RV32I loads,
stores and branches, once at each of the four positions, and a core reset
lands wherever the stream happens to be between them. It checks the hold rule
of the memory port registers and that ``quad_id`` changes only while
``rst_n`` is low (interface specification, section Quad ports). Sign-off runs
it with three seeds (``+seed=N``) in the quad's coverage and mutants checks.

The ``mimd`` run is also done once with ``RF_DEPTH`` = 8. Mutants run from the
first landing at which the bench passes, and coverage from RTL freeze. Project
scripts cover what the sign-off command does not.

.. list-table:: Project scripts
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - Scan shift simulation
     - A pattern through all chains of both levels in ``shift`` mode
   * - Four-state simulation
     - No control output is unknown after reset (Icarus)
   * - Reset crossings
     - Either reset asserting just before and just after every ``clk`` edge of
       an access, in two copies of the register port, leaves the other reset
       domain the same and never moves the register file's write enable
       between edges (Icarus)
   * - Reset-domain listing
     - No register of the top RTL cleared by one reset takes a D input or load
       enable from the other reset or from registers it clears, other than
       through a register without reset (Yosys)
   * - Flat timing
     - The four placed quad contexts with extracted parasitics, ring hop and
       skew between neighbouring quads
   * - Floorplan targets
     - Utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design

CI runs the lock, design and bench checks of the sign-off command, the quad
flow through global placement and the early sign-off check of each level on
each landing. The full build to GDS and the complete sign-off run outside CI.
