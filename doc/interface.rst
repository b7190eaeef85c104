.. ======================================================================
.. interface.rst
.. Ports, packets, memory layout and reset of the engine
.. ======================================================================

==============================
Bentonite-SSM Engine Interface
==============================

1. Ports
========

Every port is synchronous to ``clk`` and registered at the pin. The
table below lists the top-level ports of ``ssm_engine``.

========================= ===== ====== ===============================================
Port                      Width Dir    Function
========================= ===== ====== ===============================================
``clk``                   1     in     core clock, 1.0 GHz
``rst_n``                 1     in     reset, active low, asserted asynchronously
``m_axi_ar*``             \-    out/in AXI4 read address: ``arid`` 4, ``araddr`` 40,
                                       ``arlen`` 8, ``arsize`` 3, ``arburst`` 2,
                                       ``arvalid``, ``arready``
``m_axi_r*``              \-    in/out AXI4 read data: ``rid`` 4, ``rdata`` 512,
                                       ``rresp`` 2, ``rlast``, ``rvalid``, ``rready``
``m_axi_aw*``             \-    out/in AXI4 write address, as the read address
``m_axi_w*``              \-    out/in AXI4 write data: ``wdata`` 512, ``wstrb`` 64,
                                       ``wlast``, ``wvalid``, ``wready``
``m_axi_b*``              \-    in/out AXI4 write response: ``bid`` 4, ``bresp`` 2,
                                       ``bvalid``, ``bready``
``s_axis_cmd_tdata``      64    in     command and configuration words
``s_axis_cmd_tlast``      1     in     last word of a packet
``s_axis_cmd_tvalid``     1     in
``s_axis_cmd_tready``     1     out
``m_axis_cpl_tdata``      32    out    completion record
``m_axis_cpl_tlast``      1     out    always 1
``m_axis_cpl_tvalid``     1     out
``m_axis_cpl_tready``     1     in
``scan_en``               1     in     scan shift enable
``test_mode``             1     in     scan test mode, holds clock gates open
``scan_in``               24    in     scan chain inputs
``scan_out``              24    out    scan chain outputs
========================= ===== ====== ===============================================

The AXI signals that the port leaves out take their default values
(``*lock`` 0, ``*cache`` 0011, ``*prot`` 000, ``*qos`` 0, no user
signals). Every burst is INCR (``*burst`` = 01) of 64-byte beats
(``*size`` = 110), starts on a 64-byte boundary and is at most 16 beats
long. No burst crosses a 4 KB boundary at any base address that a
command can give (section 4.3). Section 3 gives the burst lengths.

2. Memory Layout
================

Every tensor is a dense array in memory at a 64-byte aligned base
address that the command gives. Chunk c of a command holds the tokens
64c to 64c + 63. The table below gives each tensor's layout.

============= ========= ================================ ======================
Tensor        Type      Byte address of element          Bytes a chunk
============= ========= ================================ ======================
x[T][64]      BF16      x_base + 128·T + 2·p             8,192
B[T][16]      BF16      b_base + 32·T + 2·n              2,048
C[T][16]      BF16      c_base + 32·T + 2·n              2,048
a[T]          FP32      a_base + 4·T                     256
y[T][64]      BF16      y_base + 128·T + 2·p             8,192
h_in[16][64]  FP32      init_base + 256·n + 4·p          (4,096 a command)
h_out[16][64] FP32      final_base + 256·n + 4·p         (4,096 a command)
============= ========= ================================ ======================

Values are little-endian, and byte address A lies in beat A / 64 at bits
8·(A mod 64) + 7 : 8·(A mod 64).

3. Transfers
============

3.1 Reads
---------

Reads use one ID for each stream, and the engine accepts read data of
different IDs in any order and interleaving. Up to 32 read bursts can be
outstanding. The table below gives the IDs and the length of a whole
burst of each stream.

====== ================== ===========
ID     Stream             Whole burst
====== ================== ===========
0      x                  4 beats
1      B                  2 beats
2      C                  2 beats
3      log decays a       1 beat
4      initial state      4 beats
====== ================== ===========

A pass reads each tensor of its chunk from the chunk's first byte of
that tensor (section 2), and a command reads its initial state from
``init_base``. The bursts of a stream step from there by whole bursts.
A burst that would cross a 4 KB boundary is cut there into two bursts,
and the second starts on the boundary. Where that address is not a
multiple of a whole burst's bytes, the stream therefore has one such
pair of shorter bursts at every 4 KB boundary that it crosses. The
final state is written in the same way (section 3.2).

3.2 Writes
----------

Outputs are written as single-beat bursts of 32 bytes each, with the
strobe on one half of the beat, AWID 0. Each holds y[T][16g..16g+15] for
one token T and p group g. The final state is written with AWID 1 as
soon as the scan of the command's last group ends, which can be before
the command's last outputs. Its whole burst is 16 beats, so it takes
four bursts where ``final_base`` is 1 KB aligned and five otherwise.
The order between the final state and the outputs is free. Write data
follows the order of the write addresses. Up to 63 write bursts can be
outstanding. The engine accepts write responses in any order.

3.3 Ordering between commands
-----------------------------

The engine reads a later command's operands while it still computes and
writes an earlier one, and AXI does not order reads behind writes. A
command's reads may therefore pass any write of an earlier command. A
command that reads what an earlier command writes (outputs as the next
layer's x, or a final state as the next initial state) must be sent only
after the completion record of the earlier command. A completion record
is sent only after the write response of the command's last write.

A command's output and final-state regions must not overlap its own
input regions, except that y_base may equal x_base and final_base may
equal init_base. Two writes of one command never go to the same address. Where the output
or final-state regions of two commands overlap, the later command's data
lands last, because each of its writes is issued after the earlier
command's completion only if software waits for that completion. The
order of writes from commands that are in flight together is otherwise
free.

4. Command Stream
=================

Packets are sequences of 64-bit words, and ``tlast`` marks the last word
of each. The opcode is in bits 63:60 of the first word. The engine takes
a word in every cycle in which ``s_axis_cmd_tvalid`` and
``s_axis_cmd_tready`` are both 1.

4.1 Configuration packet
------------------------

A configuration packet is one word with opcode 1. It sets the window
exponents of every later command, and never of a command already
received (design review, finding S4). The table below gives its
fields.

======== ============ ================================================
Bits     Field        Meaning
======== ============ ================================================
63:60    opcode       1
59:30    reserved     must be 0
29:20    w_out        window exponent of output sums, signed
19:10    w_score      window exponent of score sums, signed
9:0      w_state      window exponent of local state sums, signed
======== ============ ================================================

After reset every window exponent is -32.

4.2 Command packet
------------------

A command packet is eight words with opcode 2. The table below gives
its words and fields.

====== ======== ============ ===========================================
Word   Bits     Field        Meaning
====== ======== ============ ===========================================
0      63:60    opcode       2
0      59:48    reserved     must be 0
0      47:32    chunks       number of chunks N, 1 to 65,535
0      31:16    tag          returned in the completion record
0      15:2     reserved     must be 0
0      1        has_init     load the initial state from init_base
0      0        has_final    write the final state to final_base
1      39:0     x_base
2      39:0     b_base
3      39:0     c_base
4      39:0     a_base
5      39:0     y_base
6      39:0     init_base    read only when has_init is 1
7      39:0     final_base   written only when has_final is 1
1..7   63:40    reserved     must be 0
====== ======== ============ ===========================================

4.3 Malformed packets
---------------------

A packet is malformed if its opcode is neither 1 nor 2, if a reserved
bit is 1, if ``tlast`` comes before its last word or is missing on its
last word, if N is 0, or if a base address has any of its six low bits
set. The engine drops every word of a malformed packet up to and
including the next word with ``tlast``, does nothing else with it, and
sends a completion record with the malformed bit set and the tag taken
from bits 31:16 of the packet's first word. The record is queued at the
word that shows the packet malformed, and can leave before the rest of
the packet is dropped. A configuration packet that is malformed leaves
the windows unchanged.

5. Completion Stream
====================

Each command packet, and each malformed packet, gives one completion
record, in the order in which the packets were received. The table
below gives its fields.

======== ============ ================================================
Bits     Field        Meaning
======== ============ ================================================
31:16    tag          the packet's tag
15:5     reserved     0
4        overflow     some local state or output sum of the command
                      overflowed, and its value is NaN
3        read_error   some read of the command had RRESP other than
                      OKAY; the data were used as received
2        write_error  some write of the command had BRESP other than
                      OKAY
1        malformed    the packet was malformed and was dropped
0        done         1
======== ============ ================================================

A record waits in the engine while ``m_axis_cpl_tready`` is 0, and the
engine holds up to four of them. The four places also hold the commands
that have been taken and not yet completed. While all four are in use,
the engine decodes no further packet and takes at most two more words,
so a host must take records while it sends packets.

6. Reset
========

``rst_n`` resets the whole engine, and it is also the memory channel's
ARESETn, so the controller's user port resets together with the engine
and no response from before a reset arrives after it. The host's command
sender and completion receiver are reset with ``rst_n`` as well. After a
reset the sender starts with the first word of a packet, and a packet
that was cut by the reset is lost without a completion.

``rst_n`` must be low over at least two rising edges of ``clk``. The
tiles take the reset through two registers more than the rest of the
engine, and a reset of two edges, which the engine's two-stage
synchronizer extends to four, keeps the rest of the engine in reset until
the tiles' cleared outputs have reached its registers that have no reset
of their own. Each strip of handshake pins has a three-stage
synchronizer of its own (engine specification, section 7.1), so the
handshake outputs open one edge after the rest of the engine leaves
reset.

The table below gives the state of the ports during and after reset.

============================ ========================= ==========================
Port or state                During reset              After reset
============================ ========================= ==========================
``s_axis_cmd_tready``        0                         0 up to the third rising
                                                       edge of ``clk`` after
                                                       ``rst_n`` rises, 1 after it
``m_axis_cpl_tvalid``        0, and records are lost   0 as above, then 1 for new
                                                       records only
``m_axi_arvalid``,           0, and bursts in flight   0 as above
``awvalid``, ``wvalid``      are dropped
``m_axi_rready``, ``bready`` 0                         0 as above, 1 after it
windows                      -32                       -32 up to the next
                                                       configuration packet
commands, records, flags     cleared                   cleared
buffers and state slots      not cleared               a command never reads a
                                                       slot or a buffer word that
                                                       it has not written
============================ ========================= ==========================

The engine accepts a transfer in the first cycle in which the handshake
output is 1 after reset, with no further delay. After the least reset,
with ``rst_n`` low over edges 1 and 2, ``rst_n`` rises between edges 2
and 3, the handshake outputs open at edge 5, and the first command word
is taken at edge 6. Release 1.0 gated the handshake outputs with the
engine's synchronizer and opened them one edge earlier, at the second
rising edge after ``rst_n`` rises, so its first command word was taken
at edge 5.
