Gien-PRS interface
==================

Gien-PRS takes one packet per core clock cycle from the port group's calendar and
sends a fixed-width header vector east a fixed number of cycles later. This page gives
everything that can be seen at the ports: the packet and vector buses, the table
entry, the configuration ring, the TAP and the scan ports, and the outcome wherever
two requests meet on one resource. The behaviour behind it is in the
specification (:doc:`specification`).

Parts
-----

Two parts are built from the same RTL and differ only in the number of parse
stages. Everything on this page holds for both unless a figure is given for each.
The latency follows the specification's "Pipeline and latency" section
(2 x stages + 3 cycles), and the testbench measures it for every packet.

.. list-table::
   :header-rows: 1

   * - Part
     - Parse stages
     - Macros
     - ``out_vector``
     - Latency
     - Ring nodes
     - IDCODE
   * - Gien-PRS (release 1.0)
     - 5
     - 10
     - 360 bits
     - 13 cycles
     - 6
     - 0x16A5_0001
   * - Six-stage derivative
     - 6
     - 12
     - 432 bits
     - 15 cycles
     - 7
     - 0x16A6_0001

Ports
-----

All inputs are sampled and all outputs driven on the rising edge of their clock,
except ``tap_tdo``, which changes on the falling edge of ``tap_tck``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz (833.3 ps).
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Synchronized inside by two ``core_clk`` flops.
   * - ``in_valid``
     - in
     - 1
     - core
     - A packet is on the bus in this cycle.
   * - ``in_port``
     - in
     - 3
     - core
     - Ingress port of the packet, 0 to 7.
   * - ``in_length``
     - in
     - 14
     - core
     - Packet length in bytes.
   * - ``in_window``
     - in
     - 512
     - core
     - First 64 bytes of the packet. Byte *i* is ``in_window[8i+7:8i]``; byte 0
       is the first byte on the wire.
   * - ``out_valid``
     - out
     - 1
     - core
     - A parsed packet is on the bus in this cycle.
   * - ``out_vector``
     - out
     - 360 or 432
     - core
     - Header vector, one 72-bit slice per parse stage (see `Parts`_).
   * - ``out_payload_offset``
     - out
     - 14
     - core
     - Byte offset of the first byte after the last parsed header.
   * - ``out_error``
     - out
     - 4
     - core
     - Error bits, see `Error bits`_.
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 250 MHz.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low. Synchronized inside by two ``ring_clk`` flops.
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A ring word is on ``ring_in_data``.
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - Ring word in.
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A ring word is on ``ring_out_data``.
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - Ring word out. 0 when ``ring_out_valid`` is 0.
   * - ``tap_tck``
     - in
     - 1
     -
     - TAP clock, at most 50 MHz.
   * - ``tap_tms``
     - in
     - 1
     - TCK
     - TAP mode select. There is no TRST: five TCK cycles with ``tap_tms`` high
       reset the TAP.
   * - ``tap_tdi``
     - in
     - 1
     - TCK
     - TAP data in.
   * - ``tap_tdo``
     - out
     - 1
     - TCK fall
     - TAP data out. 0 outside Shift-IR and Shift-DR.
   * - ``scan_en``
     - in
     - 1
     - core
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode. Lets the reset pins act at once and blocks every table write.
   * - ``scan_in``
     - in
     - 16
     - core
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - core
     - Scan chain outputs, gated by ``scan_en``: 0 whenever ``scan_en`` is 0.

In functional use, tie ``scan_en`` and ``scan_mode`` to 0.

Packet bus and header vector
----------------------------

A packet presented with ``in_valid`` high in the cycle that ends at core clock
edge *n* appears with ``out_valid`` high in the cycle that ends at edge *n* + 13
on the five-stage part and at edge *n* + 15 on the six-stage part. The latency is
the same for every packet, and every cycle can carry a packet, so throughput is
one packet per cycle (1.2 Gpps). No packet is ever held back or reordered.

A packet is accepted only while parse enable is 1 and the core is out of reset.
Otherwise ``in_valid`` is ignored and nothing comes out for that cycle.

The vector holds one slice per stage. Stage *k* (1 to 5, or 1 to 6) writes
``out_vector[72k-1:72k-72]``, so the vector is 360 bits wide on the five-stage part
and 432 bits on the six-stage part:

.. list-table::
   :header-rows: 1

   * - Slice bits
     - Content
   * - 15:0
     - Field 0
   * - 31:16
     - Field 1
   * - 47:32
     - Field 2
   * - 63:48
     - Field 3
   * - 71:64
     - Header-type tag of the entry
   * - all
     - 0 when the stage did not parse a header

A field is the 16-bit big-endian value of the two window bytes at its index:
``{byte[i], byte[i+1]}``. A field that the entry does not enable is 0.

When ``out_valid`` is 0, ``out_vector``, ``out_payload_offset`` and ``out_error``
are 0.

Error bits
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - overrun
     - A byte that a stage uses lies at index 64 or beyond.
   * - 1
     - truncated
     - A byte that a stage uses lies at or beyond ``in_length``, or a header ends
       beyond ``in_length`` (next offset greater than ``in_length``).
   * - 2
     - bad length
     - A computed header length is below the entry's minimum.
   * - 3
     - depth
     - The parse has not ended after the last stage.

A stage that sets an error writes an empty slice: all 72 bits are 0, the tag
included. The parse ends after that stage, and the slices of the stages before it
are kept. The depth error empties no slice, since the last stage parsed its header.
The rules for which bytes a stage uses are in the specification.

The empty slice is the rule of the five-stage part from release 1.2 on, carried by
the routed database of level ``gien_prs_eco1`` (a functional ECO on release 1.1's
database). The six-stage part keeps release 1.1's rule until its next RTL release:
a stage that sets an error there still writes its slice, with every byte out of
range read as 0, so a slice beside an error bit must not be matched on.

Level gien_prs_s6_fast_eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Level ``gien_prs_s6_fast_eco1`` is a metal-only ECO on the six-stage part's
1.3 GHz grade, released in release 1.4. On this level a stage that sets an error
(overrun, truncated or bad length) writes tag 0 in its slice. The slice's fields
are as on the grade, and the earlier slices, ``out_payload_offset``,
``out_error``, the latency and the throughput are unchanged. The depth error
clears no tag.

Tag 0 is reserved on this level for "no header parsed". A table entry must not
carry it, and the table compiler refuses a graph that gives it. A slice with
tag 0 comes from a stage that failed or that the parse never reached, so do not
match on its fields. If a host writes an entry with tag 0 anyway, a clean parse of
that header gives a slice that reads as a failed or absent header.

The level's IDCODE is 0x26A6_0001, version 2 of the six-stage part number.

Table entry
-----------

Each stage has a 256-entry table of 192-bit entries, addressed by the parse state.
Bits 127:0 are held in the stage's 256 x 128 macro and bits 191:128 in its
256 x 64 macro.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``key_off``
     - Byte offset of the 16-bit key within the header.
   * - 11:6
     - ``len_off``
     - Byte offset of the length byte within the header.
   * - 17:12
     - ``field0_off``
     - Byte offset of field 0 within the header.
   * - 23:18
     - ``field1_off``
     - Byte offset of field 1.
   * - 29:24
     - ``field2_off``
     - Byte offset of field 2.
   * - 35:30
     - ``field3_off``
     - Byte offset of field 3.
   * - 39:36
     - ``field_en``
     - Bit *j* enables field *j*.
   * - 55:40
     - ``key_mask``
     - Mask applied to the key and to each candidate.
   * - 71:56
     - ``cand0``
     - Candidate value 0.
   * - 87:72
     - ``cand1``
     - Candidate value 1.
   * - 103:88
     - ``cand2``
     - Candidate value 2.
   * - 111:104
     - ``next0``
     - Next state when candidate 0 matches.
   * - 119:112
     - ``next1``
     - Next state when candidate 1 is the first match.
   * - 127:120
     - ``next2``
     - Next state when candidate 2 is the first match.
   * - 135:128
     - ``next_default``
     - Next state when no candidate matches.
   * - 143:136
     - ``len_mask``
     - Mask on the length byte. 0 gives a fixed length of ``len_base``.
   * - 146:144
     - ``len_shift``
     - Right shift of the masked length byte, 0 to 7.
   * - 148:147
     - ``len_scale``
     - Left shift after that, 0 to 3 (times 1, 2, 4 or 8).
   * - 156:149
     - ``len_base``
     - Bytes added to the scaled length.
   * - 164:157
     - ``len_min``
     - Smallest legal header length in bytes.
   * - 172:165
     - ``tag``
     - Header-type tag written into the slice. 1 to 255 on level
       ``gien_prs_s6_fast_eco1``, where 0 is reserved.
   * - 173
     - ``last``
     - The parse ends after this header, whatever the key.
   * - 191:174
     - reserved
     - Stored and read back, no effect. Write 0.

State 0 means that the parse has ended. A packet that reaches a stage in state 0
passes it without a lookup and with an empty slice, so entry 0 of each table is
never read by traffic.

Table images
~~~~~~~~~~~~

The testbench loads the protocol graph of ``tests/cases/protocol_graph.txt``
(Ethernet with 802.1ad and 802.1Q tags, MPLS, IPv4, IPv6 and its extension
headers, TCP, UDP, GRE and VXLAN with the inner Ethernet), unrolled by depth into
one image per stage by the table compiler, ``tests/tablegen.tcl``. The images are
committed with a title line that gives the command that wrote them, and
``make tables`` rebuilds them and fails on any difference:

.. list-table::
   :header-rows: 1

   * - Images
     - Command
     - Read by
   * - ``tb/tables``, seven deep
     - ``tclsh tests/tablegen.tcl tests/cases/protocol_graph.txt tb/tables``
     - the five-stage part (stages 1 to 5)
   * - ``tb/tables_s6``, six deep
     - ``tclsh tests/tablegen.tcl -stages 6 tests/cases/protocol_graph.txt tb/tables_s6``
     - the six-stage part

Stages 1 to 5 are the same in both sets. In the last stage of a set, a transition
to a further header gives state 255, which only marks the parse as unfinished so
that the output unit sets the depth error. The compiler refuses a graph that needs
more than 255 states in any stage. It reported this occupancy in ``make tables``:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - States used, of 255
     - 2
     - 5
     - 9
     - 10
     - 11
     - 11
     - 11 (seven-deep set only)

The six-stage tables therefore use at most 11 of the 255 states of any stage.

Configuration ring
------------------

The ring carries 32-bit words, one per ``ring_clk`` cycle with ``ring_in_valid``
high. It passes through one node more than there are stages, in order, node 0
then one node for each stage (nodes 1 to 5, or 1 to 6), and leaves on
``ring_out``. A word that a node does not take is passed on one ring cycle later,
so a word that no node takes appears on ``ring_out`` six cycles after it entered
on the five-stage part and seven cycles after on the six-stage part.

Word formats
~~~~~~~~~~~~

The first word of a command or response is its header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31
     - ``resp``
     - 0 for a command, 1 for a response
   * - 30:28
     - ``op``
     - Command: 1 write, 2 read. Response: 1 done, 2 data, 3 busy.
   * - 27:24
     - ``node``
     - 0 to the number of stages. A command for any other node is passed through
       by every node.
   * - 23:8
     - reserved
     - Write 0. Copied into the response.
   * - 7:0
     - ``addr``
     - Table state (the stages' nodes) or register (node 0).

The data words follow the header in consecutive ring cycles, lowest bits first:

.. list-table::
   :header-rows: 1

   * - Message
     - Words after the header
   * - Write to a stage's node
     - 6: entry bits 31:0, 63:32, ... 191:160
   * - Write to node 0
     - 1: the register value in bits 7:0, bits 31:8 ignored
   * - Read
     - none
   * - Response done or busy
     - none
   * - Response data from a stage's node
     - 6, as for a write
   * - Response data from node 0
     - 1: the register value in bits 7:0, upper bits 0

Every node follows the framing of all messages, its own and others': a header is
followed by one data word when its ``node`` field is 0 and by six otherwise, for
writes and data responses alike, and a word after a gap is read as a header.
Every other message is its header alone. A node takes a command whose ``node``
field is its own and passes nothing of it on.
A command whose words are not consecutive is dropped without a response. A command
with an ``op`` other than write or read is not taken and comes back on
``ring_out``. Every command that a node takes gets exactly one
response from that node, sent once the access is done: ``done`` for a write, and
``data`` for a read. The response header repeats the command's node and address
fields, with ``resp`` set.

Node 0 registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - After core reset
   * - 0 to 7
     - Initial state of port 0 to 7 (8 bits)
     - read, write
     - unchanged
   * - 8
     - Control: bit 0 is parse enable. Bits 7:1 read 0 and ignore writes.
     - read, write
     - 0
   * - 9 to 255
     - reserved
     - reads 0, writes ignored
     -

Node *k* addresses stage *k*'s table. Neither reset changes the tables or the
initial states. At power-up they are unknown until written.

Pacing rule
~~~~~~~~~~~

The host keeps at most one command outstanding on the whole ring. It sends the
next command only after the last word of the previous command's response has left
``ring_out``. A response can take any number of ring cycles, because a table access
waits for its table (see `Requests that meet`_) and for the end of memory BIST.

A node starts its response only between messages that pass through it. If the
host breaks the pacing rule, words are lost: a message whose header reaches a node
while the node sends a response is dropped whole. A node that still holds an
access answers a new command for itself with ``busy`` in the ring cycle after the
header, takes the rest of that command off the ring, and does not perform it.

TAP
---

The TAP follows IEEE 1149.1 for its state machine, instruction register and the
BYPASS and IDCODE registers. It has no TRST and no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x16A5_0001 on the five-stage part (part number 0x6A50) and
       0x16A6_0001 on the six-stage part (0x6A60), 0x26A6_0001 on level
       ``gien_prs_s6_fast_eco1``. Loaded in Test-Logic-Reset.
   * - MBIST_START
     - 0100
     - 32 bits. Update-DR with the value 0xC3A5_5A3C starts memory BIST.
   * - MBIST_STATUS
     - 0101
     - 16 bits of status, captured in Capture-DR.
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The instruction register is 4 bits and captures 0001. Registers shift least
significant bit first, from ``tap_tdi`` towards ``tap_tdo``. The IDCODE's
manufacturer field (bits 11:1) is 0 and is set at chip integration.

Level ``gien_prs_eco1``, the five-stage part from release 1.2, kept release 1.1's
IDCODE 0x16A5_0001. The TAP therefore cannot tell a part with the empty-slice rule
of release 1.2 from one with the rule of release 1.1.

MBIST_STATUS has a fail bit for each macro, so the fail field is 10 bits wide on
the five-stage part and 12 bits on the six-stage part. Bit 3 + 2(k-1) is stage
*k*'s 256 x 128 macro and bit 4 + 2(k-1) its 256 x 64 macro, and the bits above
the field read 0:

.. list-table::
   :header-rows: 1

   * - Bit
     - Five-stage part
     - Six-stage part
   * - 0
     - busy: BIST is running
     - busy: BIST is running
   * - 1
     - done: BIST has finished since the last start or core reset
     - done: BIST has finished since the last start or core reset
   * - 2
     - pass: done, and no macro failed
     - pass: done, and no macro failed
   * - 3
     - fail of stage 1's 256 x 128 macro
     - fail of stage 1's 256 x 128 macro
   * - 4
     - fail of stage 1's 256 x 64 macro
     - fail of stage 1's 256 x 64 macro
   * - 5
     - fail of stage 2's 256 x 128 macro
     - fail of stage 2's 256 x 128 macro
   * - 6
     - fail of stage 2's 256 x 64 macro
     - fail of stage 2's 256 x 64 macro
   * - 7
     - fail of stage 3's 256 x 128 macro
     - fail of stage 3's 256 x 128 macro
   * - 8
     - fail of stage 3's 256 x 64 macro
     - fail of stage 3's 256 x 64 macro
   * - 9
     - fail of stage 4's 256 x 128 macro
     - fail of stage 4's 256 x 128 macro
   * - 10
     - fail of stage 4's 256 x 64 macro
     - fail of stage 4's 256 x 64 macro
   * - 11
     - fail of stage 5's 256 x 128 macro
     - fail of stage 5's 256 x 128 macro
   * - 12
     - fail of stage 5's 256 x 64 macro
     - fail of stage 5's 256 x 64 macro
   * - 13
     - 0
     - fail of stage 6's 256 x 128 macro
   * - 14
     - 0
     - fail of stage 6's 256 x 64 macro
   * - 15
     - 0
     - 0

Pass and fail are valid only while done is 1, and read 0 otherwise. The status
reaches the TAP as one word, so a capture reads a status that the core held, from
before a change or after it, at most 10 ``tap_tck`` cycles late.

After power-up, hold ``tap_tms`` high and give at least five ``tap_tck`` cycles
before you use the TAP.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A table access and a packet need the same table in one cycle
     - The packet has the table. The access waits for a cycle in which no packet
       looks up that table. Every slot that the calendar leaves idle gives one,
       and a packet whose parse has ended may still hold the table.
   * - An initial-state write while a packet of that port is in ingress
     - The write takes effect at the end of the cycle in which the core performs
       it. A packet that looks up its initial state in that cycle gets the old
       value; every later packet gets the new one.
   * - A table write while packets are in flight
     - An entry changes whole, at one clock edge. Each packet in flight sees the
       old or the new entry at each stage, depending on whether its lookup comes
       before or after the write.
   * - A command for a node that still holds an access
     - The node answers ``busy`` and does not perform the command. Under the
       pacing rule this happens only after a ring reset.
   * - Two commands on the ring at once
     - Not allowed by the pacing rule; words may be lost (see above).
   * - A write that sets parse enable while packets arrive
     - Packets are accepted from the cycle after the write takes effect.
   * - Memory BIST started while packets flow
     - The start clears parse enable and every packet in flight. No packet is sent
       until the host sets parse enable again.
   * - Memory BIST started with a ring access pending
     - The access waits until BIST is done and is then performed, after BIST has
       left every table at 0. Accesses to node 0 wait as well.
   * - A second BIST start while BIST runs
     - Ignored.
   * - Core reset during BIST
     - BIST stops. Status reads busy 0, done 0. The tables hold what the stopped
       run wrote, so reload them.
   * - Core reset with a ring access pending
     - The access is performed after the reset, with the data that the host sent.
   * - Ring reset with a ring access pending
     - The reset clears the node's request. An access that the core has already
       taken is finished without a response; one that it has not taken is
       dropped. The host cannot tell which, so it reads back or writes again any
       entry that it was changing. A command that the node takes after the reset
       is performed after the old access and gets its own response. While the
       core still acknowledges the old access, the node answers ``busy``.
