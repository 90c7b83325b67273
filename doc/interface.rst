===============================================================================
Leafhopper-LMB interface
===============================================================================

``lmb`` has three interfaces in three clock domains. The host link carries
128-byte flits on core_clk, two lockstep DFI 5.0 ports run on dfi_clk, and an
AXI4-Lite slave on cfg_clk holds the registers. The ports, the flit and
command formats, the registers and the outcome wherever two requests meet on
one address or resource are given below, so that a testbench can be written
from this document and the specification alone.

1 Ports
===============================================================================

All ports are active high unless the name ends in ``_n``. Buses are packed
vectors with bit 0 as the least significant bit. Every input is sampled on the
rising edge of the clock named in its table, and every output is driven from a
register clocked by that clock.

1.1 Clocks, resets and test
-------------------------------------------------------------------------------

The following table lists the clock, reset and test ports.

============  ====  =====  =========================================================
Port          Dir   Width  Function
============  ====  =====  =========================================================
core_clk      in    1      Link and core clock, 1.0 ns
dfi_clk       in    1      DFI clock, 1.0 ns, asynchronous to core_clk
cfg_clk       in    1      Register clock, 2.0 ns, core_clk divided by 2
scan_clk      in    1      Scan shift clock, 10 ns
core_rst_n    in    1      Core domain reset, asynchronous assertion
dfi_rst_n     in    1      DFI domain reset, asynchronous assertion
cfg_rst_n     in    1      Register domain reset, asynchronous assertion
scan_mode     in    1      Selects scan_clk for every functional clock
scan_en       in    1      Scan shift enable
scan_in       in    16     Scan chain inputs
scan_out      out   16     Scan chain outputs
============  ====  =====  =========================================================

Each reset must be held low for at least 4 cycles of its own clock. The reset
takes effect on the third rising edge of the clock after the pin falls and
ends on the third rising edge after the pin rises (two-flop synchronizer plus
one register), so outputs show their reset values from the fourth edge. Resets
are described in the Leafhopper-LMB specification, section 2.3.

A dfi reset reaches the fence bit (section 3.4) after a fixed number of
core_clk rising edges. Edge numbers count the core_clk edges on which the link
PHY samples a beat, from the fourth dfi_clk rising edge after dfi_rst_n falls.
Every header from edge 8 on shows the fence, and with nothing else to send the
block sends a CTRL flit that shows it on edge 8. A RESTART that waits for the
reset handshake clears the fence in the first header on core_clk edge 23 to 25
after the dfi_clk edge on which the reset ends. In silicon each synchronizer
can add one edge to these figures.

In functional mode scan_mode and scan_en are 0. In shift mode both are 1 and
only scan_clk toggles. The scan chains are stitched after placement. In the
RTL scan_out is driven low.

1.2 Link receive (core_clk)
-------------------------------------------------------------------------------

The link PHY delivers one 256-bit beat per cycle. A flit is four beats on
consecutive cycles. The PHY cannot be stalled.

===============  ====  =====  ========================================================
Port             Dir   Width  Function
===============  ====  =====  ========================================================
link_rx_valid    in    1      A beat is present
link_rx_first    in    1      The beat is beat 0 of a flit (qualified by valid)
link_rx_data     in    256    Beat data, flit bits [256b+255:256b] for beat b
===============  ====  =====  ========================================================

A beat with link_rx_first set starts a new flit. A flit whose four beats are
not on four consecutive cycles, or that is cut short by a new link_rx_first,
is discarded as a framing error and treated like a CRC error. Only the cut
flit is discarded. The flit that cuts it short, or the next flit after the
gap, is received like any other. A valid beat without link_rx_first outside
a flit is also a framing error, and a run of such beats counts as one.

1.3 Link transmit (core_clk)
-------------------------------------------------------------------------------

The block sends flits in the same format. Between flits link_tx_valid can be
low for any number of cycles. The PHY accepts every beat.

===============  ====  =====  ========================================================
Port             Dir   Width  Function
===============  ====  =====  ========================================================
link_tx_valid    out   1      A beat is present
link_tx_first    out   1      The beat is beat 0 of a flit
link_tx_data     out   256    Beat data
===============  ====  =====  ========================================================

1.4 DFI ports (dfi_clk)
-------------------------------------------------------------------------------

Each port has the following signals, with the prefix dfi0\_ for port 0 and
dfi1\_ for port 1. The interface runs at a 1:2 frequency ratio, so every
signal carries phase 0 in its lower half and phase 1 in its upper half. One
phase is one DRAM clock.

=================  ====  =====  ======================================================
Signal             Dir   Width  Function
=================  ====  =====  ======================================================
address            out   28     Command/address, phase 0 in [13:0], phase 1 in [27:14]
cs_n               out   2      Chip select per phase, active low
wrdata_en          out   2      Write data enable per phase
wrdata             out   160    Write data, phase 0 in [79:0], phase 1 in [159:80]
rddata_en          out   2      Read data enable per phase
rddata             in    160    Read data, phase 0 word in [79:0], phase 1 word in [159:80]
rddata_valid       in    2      Read data valid per phase word
=================  ====  =====  ======================================================

A command drives both CA words in its cycle, whatever cs selects. When no
command is issued, cs_n is 2'b11 and each half of address holds its own last
value.
Outputs are idle (cs_n high, every enable low) while the dfi domain is in
reset and for the first cycle after it.

Read data sampled on or after the third rising edge of dfi_clk after dfi_rst_n
falls is discarded, and so is read data up to READ_DRAIN cycles after the
reset handshake has ended (specification, section 2.4). A word sampled before
that edge still belongs to its burst. READ_DRAIN must be at least the longest
time from a rddata_en to the last word of its burst on either port, with the
PHY's read latency and the skew between the ports included, because read data
that arrives after the drain can be taken for a later read's. The first access that the host may make
after a dfi reset is RESTART followed by RDs, sent at any time from the first
core_clk cycle after the reset ends, once a block flit has shown the reset
count that the reset advanced (section 3.4). Such a RD is issued once the
drain has run and returns DATA.

A burst is 16 transfers of 40 bits, carried as 8 phase words of 80 bits (two
transfers each). Within a phase word the earlier transfer is in the lower 40
bits. Four phase-aligned DFI cycles carry one burst as four 160-bit beats.

1.5 AXI4-Lite (cfg_clk)
-------------------------------------------------------------------------------

The register port is a 32-bit AXI4-Lite slave with a 12-bit byte address.
Protection signals are not used and are not ports.

=============  ====  =====  ==========================================================
Port           Dir   Width  Function
=============  ====  =====  ==========================================================
axi_awvalid    in    1      Write address valid
axi_awready    out   1      Write address ready
axi_awaddr     in    12     Write byte address
axi_wvalid     in    1      Write data valid
axi_wready     out   1      Write data ready
axi_wdata      in    32     Write data
axi_wstrb      in    4      Byte strobes
axi_bvalid     out   1      Write response valid
axi_bready     in    1      Write response ready
axi_bresp      out   2      OKAY (0) or SLVERR (2)
axi_arvalid    in    1      Read address valid
axi_arready    out   1      Read address ready
axi_araddr     in    12     Read byte address
axi_rvalid     out   1      Read data valid
axi_rready     in    1      Read data ready
axi_rdata      out   32     Read data
axi_rresp      out   2      OKAY (0) or SLVERR (2)
=============  ====  =====  ==========================================================

The slave handles one write and one read at a time. It accepts a write
address and its data together (awready and wready rise in the same cycle,
once both valids are high) and then holds both low until bready has taken the
response. A read address is accepted when no read response is waiting, which
includes the cycle in which the previous response is taken. The
low two address bits are ignored. While cfg_rst_n is in effect awready, wready
and arready are low and bvalid and rvalid are low.

2 Flit format
===============================================================================

A flit is 1024 bits, sent as four beats. Bit ``k`` of the flit is bit
``k mod 256`` of beat ``k / 256``. The same format is used in both directions.

The following table gives the layout.

============  ==========================================================
Flit bits     Field
============  ==========================================================
[63:0]        Header
[991:64]      Payload, 928 bits (payload bit ``p`` is flit bit ``64 + p``)
[1023:992]    CRC-32 over flit bits [991:0]
============  ==========================================================

The CRC is the IEEE 802.3 polynomial 0x04C11DB7, computed bit-serially over
flit bits 0 to 991 in ascending order, with the register preset to all ones,
no reflection of input or output, and the final value inverted. Bit 31 of the
result is the coefficient of x^31. Flit bit ``992 + i`` holds CRC bit ``i``.

2.1 Header
-------------------------------------------------------------------------------

The header fields are the following.

========  ============  ===============================================================
Bits      Field         Meaning
========  ============  ===============================================================
[2:0]     type          0 CTRL, 1 INIT, 2 CMD, 3 WDATA, 4 RDATA; 5 to 7 reserved
[10:3]    seq           Sequence number (sequenced types only)
[18:11]   ack_seq       Last sequence number received in order with a good CRC
[19]      fence         Block to host: DRAM commands are being rejected
[20]      nak           The sender asks for a replay from ack_seq + 1
[22:21]   phase         Group phase of WDATA and RDATA flits: 0 A, 1 B, 2 C
[23]      rec_start     A record starts in this flit
[26:24]   rec_kind      Kind of the record that starts here (section 2.3), else zero
[32:27]   rec_id        Tag or slot of that record. With rec_start 0: reset_count
[36:33]   cmd_count     Host to block: number of commands in the flit
[38:33]   credit        Block to host: commands retired, modulo 64
[63:39]   slot_toggle   Block to host: bit s flips each time slot s is released
========  ============  ===============================================================

Host to block, bits [38:37] and [63:39] are zero and are ignored.

In a flit whose rec_start is 0, bits [32:27] carry reset_count instead of a
record's id. From the block this is its reset count (section 3.4), and every
CTRL flit and the last flit of every RDATA group carries it. The block's INIT
flits carry zero there. From the host the field is read only in the INIT flit
that ends link initialization (section 3.2). In every other host flit whose
rec_start is 0 the block ignores bits [32:24].

CMD, WDATA and RDATA flits are sequenced: each carries the next sequence
number of its sender and is kept for replay. CTRL and INIT flits are not
sequenced, their seq field is ignored, and they are never replayed or
acknowledged.

The fields ack_seq, nak, fence, credit and slot_toggle, and reset_count in a
flit with rec_start 0, are filled in when a flit leaves the sender, also when
it is a replayed flit. A receiver takes them from every flit with a good CRC,
whether or not the flit is accepted.

2.2 Commands
-------------------------------------------------------------------------------

A command is 64 bits. A CMD flit carries 1 to 14 commands, command ``i`` at
payload bits [64i+63:64i]. A WDATA flit in phase C can carry up to 3 commands
at payload bits [704+64i+63:704+64i]. Flits in phase A and B carry none. The
commands of a flit are executed in index order, and flits in sequence order.

===========  ==========  =================================================================
Bits         Field       Meaning
===========  ==========  =================================================================
[2:0]        opcode      0 reserved, 1 DRAM, 2 RD, 3 WR, 4 RESTART, 5 to 7 reserved
[11:3]       spacing     Minimum DFI cycles after the previous command's issue (0 means 1)
[13:12]      cs          Phases that carry a command (1 selects, so cs_n = ~cs)
[27:14]      ca_p0       Command/address for phase 0
[41:28]      ca_p1       Command/address for phase 1
[47:42]      id          RD: the host's tag. WR: the slot in [46:42], 0 to 24.
                         RESTART: the reset count
[63:48]      reserved    Ignored
===========  ==========  =================================================================

DRAM, RD and WR commands are issued on both DFI ports in the same DFI cycle
with cs_n = ~cs and the two CA words, and then each port delays its own copy
by its trained offset. The block does not look inside the CA words. RD also
starts a read burst and WR a write burst (specification, section 3.3).

RESTART is not issued to DRAM. It ends the fence when its id equals the
block's reset count, and is otherwise stale (section 3.4).

2.3 Records
-------------------------------------------------------------------------------

WDATA and RDATA flits carry records in groups of three flits. A record is 1280
bits: for data, one codeword with bit ``j`` of the codeword as record bit
``j``. A group holds record 0 and, optionally, record 1.

=======  ==========================================  ==========================================
Phase    Payload bits                                Content
=======  ==========================================  ==========================================
A        [927:0]                                     record 0 bits [927:0]
B        [351:0]                                     record 0 bits [1279:928]
B        [927:352]                                   record 1 bits [575:0], if record 1 starts
C        [703:0]                                     record 1 bits [1279:576]
C        [895:704]                                   WDATA: commands; RDATA: zero
=======  ==========================================  ==========================================

A group is a flit in phase A, then B, and C only if B started record 1. The
flits of a group have consecutive sequence numbers and no other sequenced
flit comes between them. Payload bits that carry nothing are zero. A
malformed group draws one BAD_COMMAND for each flit that is out of place in a
group and for each group cut short, and a record that it leaves unfinished
frees its slot without a slot_toggle flip.

The record kinds are the following. Only the block sends kinds 1 to 7. Error
records carry zero data.

=====  ====================  ==============================================================
Kind   Name                  Meaning
=====  ====================  ==============================================================
0      DATA                  WDATA: write data for slot id. RDATA: read data for tag id
1      READ_ERROR            The read with tag id was not done or its data was lost
2      WRITE_EMPTY           A WR named slot id, which held no complete codeword
3      SLOT_BUSY             Write data named slot id, which was occupied, and was dropped
4      WRITE_DROPPED         The WR to slot id was dropped; the slot is released
5      COMMAND_REJECTED      A DRAM command was rejected while fenced; id is 0
6      BAD_COMMAND           A reserved opcode or a malformed group; id is 0
7      RESTART_STALE         A RESTART carried another reset count; id is the block's count
=====  ====================  ==============================================================

3 Link protocol
===============================================================================

3.1 Sequence, acknowledgement and replay
-------------------------------------------------------------------------------

Each direction is an independent go-back-N channel with 8-bit sequence
numbers and a window of 64 flits. After link initialization the first
sequenced flit in each direction has seq 0 and ack_seq reads 255 until a flit
has been accepted.

The receiver accepts a sequenced flit only when its CRC is good and its seq is
the next expected one. It discards every other flit. A duplicate (a good flit
whose seq is one of the 64 before the expected one) is discarded without a
NAK, and its receiver then owes an ack: the sender is replaying because it
missed one. For any other discarded flit (bad CRC, framing error, or a seq
that is neither expected nor a duplicate) the receiver sends one NAK (nak = 1,
ack_seq = last accepted) and sends no further NAK until it has accepted a
flit. The ack_seq is taken when the NAK is sent, so it can name a flit that
arrived after the discarded one, such as the flit behind a framing fragment.
A NAK when no flit is unacknowledged starts no replay.

The sender keeps every sequenced flit until it is acknowledged. An ack_seq
acknowledges that flit and all before it. The sender stops sending new
sequenced flits while 64 are unacknowledged. On a NAK it finishes the flit it
is sending, then replays from ack_seq + 1 in order, and then continues with
new flits. A NAK received during a replay restarts the replay from its own
ack_seq + 1 at the next flit boundary. When no ack_seq advances the window for
REPLAY_TIMEOUT cycles while flits are unacknowledged, the sender replays from
the oldest unacknowledged flit. A timeout fixes the replay at the flit that is
oldest unacknowledged when the timer expires, and the replay starts at the
next flit boundary even if an ack arrives in between. A new REPLAY_TIMEOUT
value applies at once, also to a countdown in progress. An ack_seq that names
no unacknowledged flit is ignored and counted (ACK_IGNORED), except that one
equal to the last acknowledged flit is a plain repeat and is not counted.

The block sends a CTRL flit when it has no sequenced flit to send and either
an ack is owed (its ack_seq has advanced, or a duplicate has arrived, since it
last sent a flit), a NAK is owed, or fence, reset_count, credit or slot_toggle
has changed since it last sent a flit. The host must follow the same rule for
its acks, or a lost ack can stall the link (Leafhopper-LMB link models,
section 3). When there is nothing to send link_tx_valid is low.

A header carries the live fields of the cycle before its first beat leaves
the pins. The ack, duplicate or NAK of a received flit can first show in a
header that leaves on the fourth core_clk edge after that flit's last beat is
sampled, so one that arrives while a flit is leaving is answered by a later
flit, which can be a CTRL flit with the same fields. A NAK does not stop a
flit that has already started, and may then replay it.

3.2 Link initialization
-------------------------------------------------------------------------------

After core_rst_n the block is in initialization. It sends an INIT flit as
soon as the reset has ended and then every 256 cycles, and discards every
flit but INIT. A good INIT flit from the host ends initialization: from then
the block expects seq 0, sends seq 0 next, has all 16 command credits free
(credit field 0) and every slot free (slot_toggle all zero), and its reset
count is the INIT flit's reset_count. The block then sends a non-INIT flit at
once, and the host starts sending after it has received one. That first flit
carries the INIT flit's count, advanced by any dfi reset that the core domain
has seen since (section 3.4). An INIT flit received after initialization is
discarded and counted.

The host starts an initialization when it receives an INIT flit from the
block, also one that arrives while the host takes the link to be up (the
block has been reset). It answers with exactly one INIT flit whose
reset_count is one more, modulo 64, than the last reset count it has received
from the block. After power-on the value is free. The host takes the block's
flits in the order in which they arrive, and after sending an INIT it answers
no block INIT for 256 cycles, unless a non-INIT flit from the block has
arrived since. A host that learns of a core reset by other means (a shared
reset) may also start an initialization when the reset ends, once every block
flit sent before the reset has arrived, under the same 256-cycle rule.

Every round trip of the link must take less than 256 cycles, counted from a
block INIT leaving the block to the host's answer reaching the block, and from
a host INIT leaving the host to the block's first non-INIT flit reaching the
host, including the time that the far side takes to answer. At most one host
INIT is then on its way at any time, and the INIT that ends an initialization
was sent after the host had received every block flit sent before the core
reset. A RESTART that the host sent before the core reset, and sends again
after initialization, therefore carries an old count and is stale.

The 256-cycle rule is needed because the block starts its INIT period afresh
at every core reset. If the host answered every block INIT, a second core
reset while its INIT is on the way would leave two host INITs in flight for
one count. The first can end the second initialization, and the other can end
a third one after the host has already received that count and sent a
RESTART with it.

3.3 Command credits and slot release
-------------------------------------------------------------------------------

The host holds 16 command credits after initialization. Each command it sends
takes one. The block retires a command when it is issued on DFI, rejected,
found bad or, for RESTART, decoded, and the credit field counts retired
commands modulo 64. A host that sends a command without a credit breaks the
protocol: the command is executed if the link RX command queue (16 entries)
has room, and otherwise dropped and counted in CMD_REJECTED (CMD_OVERFLOW).

A WR may name only a slot whose record was completed in an earlier flit. A WR
in the command area of a phase-C flit therefore cannot name the slot whose
record that flit completes. A WR in any later flit, the next one included,
finds the record complete and is not answered with WRITE_EMPTY.

A write buffer slot is free after initialization. Write data for a free slot
fills it. A WR then reads it out. The slot is released, and its slot_toggle
bit flips, when all 8 words of the WR's burst have left the DFI pins of both
ports, or when its WR is dropped. The flip for a dropped WR shows first in the
header of the flit group that starts its WRITE_DROPPED record, or in a later
header. A flip with no WRITE_DROPPED for the slot in that group or an earlier
one therefore marks a finished write. Because the host takes header fields
also from flits that it discards, a host that waits for a replay of block
flits does not take a flip as a finished write until the replay has come. The
host may send new data for a slot only after it has seen the flip that
follows its last WR to the slot.

3.4 Fence
-------------------------------------------------------------------------------

After initialization, and whenever the dfi domain has been reset, the block is
fenced: every DRAM, RD and WR command is retired without being issued. A RD is
answered with READ_ERROR, a WR to a full slot with WRITE_DROPPED (its slot is
released), a WR to a slot that is not full with WRITE_EMPTY, and a DRAM
command with COMMAND_REJECTED. The fence bit in every header shows the
state. RESTART ends the fence for the commands after it. To recover, the host
sends RESTART with the newest reset count it has received (see below) and
then the commands that set up the bank state again, because DRAM commands
are rejected until the RESTART has been decoded.

A reset can fall between the host's RESTART and its decode, and a RESTART
sent before a reset must not end the fence that the reset set. The block
therefore keeps a 6-bit reset count, which changes with every fence that a
reset sets, and a RESTART must carry the current count in its id field. The
following table gives every event that changes the count.

==================================  ==================================================
Event                               Reset count
==================================  ==================================================
core reset                          0 until link initialization ends
End of link initialization          reset_count of the host's INIT flit (section 3.2)
dfi reset, once the core domain     one more, modulo 64, in the cycle that sets the
has seen it start                   fence
cfg reset                           unchanged
==================================  ==================================================

A dfi reset advances the count once, however long it lasts. A dfi reset that
starts before the block has finished the reset handshake of the previous one
(specification, section 2.4) shares that one's advance, so two resets in quick
succession can advance the count by one. The block decodes no command until
the handshake has finished, so no RESTART can be decoded between two resets
that share an advance. The host must therefore follow the count in the
headers and not count dfi_rst_n assertions.

A dfi reset seen in the cycle in which initialization ends advances the INIT
flit's value. One that starts while the core domain is in reset, or before
the handshake that follows a core reset has finished, advances nothing, and
one seen during initialization is overwritten by the INIT flit's value. These
lie before any command that the block decodes after initialization, so the
INIT covers them.

The block shows the count in reset_count of every flit that starts no record,
taken in the same cycle as the fence bit, so a header that carries the count
never shows a fence without the count that goes with it. The host puts in
each RESTART the count of the newest block flit that carried one, and that
flit must be the one in which it saw the fence set or a later one.

At decode, a RESTART whose count equals the block's reset count ends the
fence, or does nothing when the block is not fenced. A RESTART with any other
count is stale: the host sent it before it saw a reset. It is retired with a
RESTART_STALE record whose id is the block's reset count at decode, and the
fence stays as it was, also when the block is not fenced. The record's id is
for information only, because a later dfi reset can already have advanced the
count again. The host answers as for any fence: RESTART with the newest count
it has received, then the commands that set up the bank state again. A
RESTART that reaches command decode while a dfi reset is in progress waits
until the reset handshake has finished, and is then compared with the count,
which that reset has already advanced.

The count tells resets apart modulo 64. A stale RESTART is caught unless 64
or more changes of the count (dfi resets and ends of initialization) lie
between the block flit the host took its count from and the RESTART's decode.
A dfi reset with its handshake takes about 20 core cycles, so 64 of them
could fit into one REPLAY_TIMEOUT (up to 4095 cycles) while a lost RESTART
waits for its replay. That many dfi resets in so short a time are not
expected in a working system, and the risk is accepted.

3.5 Read limit and ordering
-------------------------------------------------------------------------------

A RD counts as outstanding from its decode, unless it is refused there, until
release takes its codeword or its READ_ERROR, which is no later than when its
record is sent. At most 32 reads may be outstanding. A host that counts each
RD until its record arrives, and sends none with 32 counted, never meets the
limit. A RD that arrives with 32 outstanding is not issued and is answered
with READ_ERROR. The records of issued reads are returned in the order of
their RD commands, as DATA, or as READ_ERROR when a dfi reset lost the read. A
read whose burst a dfi reset cut short on either port, or whose burst had not
arrived, always completes as READ_ERROR. A read whose bursts had fully arrived
completes as DATA with its data if release had started its codeword, and
otherwise as READ_ERROR. Every other error record, including the READ_ERROR of
a RD that was not issued, is sent as soon as the packer can take it and may
overtake read records. Read records therefore wait for as long as error
records keep coming, so a host whose commands keep drawing error records holds
back its own reads until it stops. Command errors wait for room in the error
record queue (8 records), so they are never lost, but their credits return
only once queued. Errors found in write data (SLOT_BUSY, BAD_COMMAND of a
malformed group) cannot wait: when the queue is full they are lost and counted
(ERROR_LOST).

4 Outcomes where requests meet
===============================================================================

The following table states the outcome for each case where two requests can
meet on one address or resource.

======================================================  ============================================================
Case                                                    Outcome
======================================================  ============================================================
Write data for a slot that is filling, full or has      The data is dropped, SLOT_BUSY is returned and the slot
a WR pending                                            keeps its data
A second WR to a slot whose WR is pending               WRITE_EMPTY for the second; the first goes ahead
A WR and new data for its slot                          The data gets SLOT_BUSY until the slot is released,
                                                        which for a dropped WR comes before its flip shows.
                                                        Data sent before the flip breaks the rule of
                                                        section 3.3 and gets SLOT_BUSY or fills the slot
RD after WR to one DRAM address                         Issued in command order; the DRAM returns what the WR
                                                        wrote, because the write burst leaves first
Two AXI writes to one register                          Applied in order; the later value stands
AXI write while the register's domain is in reset       SLVERR; the register keeps its value
AXI read while the register's domain is in reset        OKAY with the register file's value
AXI read of a dfi register as a dfi reset begins        OKAY with the value that the register held when the read
                                                        reached the dfi domain, or with the register file's value
A NAK during a replay                                   The replay restarts from the NAK's ack_seq + 1
An offset change in traffic                             Takes effect in the first DFI cycle in which that port has
                                                        issued no command for 4 cycles and has no data enable
                                                        scheduled, so no command or burst of that port is
                                                        reordered, merged or split
Two commands meeting in one DFI cycle                   Cannot happen: spacing is at least 1
WR issued within 6 DFI cycles of the previous WR        The later WR waits until 6 cycles have passed
AXI access in the cycle after cfg reset ends            Accepted only once the register file has been
                                                        restored (specification, 2.3)    
AXI write that a cfg reset cuts off before its          No response. The register holds its old or its new value,
response                                                and every other register and working copy keeps its value
A dfi reset inside a read burst (any beat, either       READ_ERROR for that read, in its place in the read order;
port)                                                   never DATA with the beats that arrived
A dfi reset after a read's bursts have arrived          DATA with its data if release had started the codeword,
                                                        else READ_ERROR; in order either way
A dfi reset after a WR has issued, before its burst     WRITE_DROPPED for the WR, which the host sends again. The
has left the pins (either port, any word)               slot is released with the record
A dfi reset after a WR's burst has left both ports      The slot is released with no record, and the write is done
RESTART and RD in the first cycle after a dfi reset     RESTART ends the fence once the handshake has finished;
ends                                                    the RD is issued after the read drain and returns DATA
RESTART sent before the host has seen a dfi reset,      Stale: RESTART_STALE with the new count, and the
decoded after that reset sets the fence                 fence stays up until a RESTART with the new count
RESTART sent before a core reset and sent again after   Stale: RESTART_STALE, and the fence stays up
link initialization
RESTART carrying the count of a dfi reset that is       Waits for the reset handshake, then ends the fence
still in progress                                       unless a later reset has advanced the count
A second dfi reset before the handshake of the first    One advance of the count for both; no command is
has finished                                            decoded between them
A second core reset while the host's INIT is on its     The INIT ends the second initialization or is lost;
way                                                     either way it names the right count (section 3.2)
RESTART with the current count while not fenced         Retired with no record and no other effect
RESTART with another count while not fenced             RESTART_STALE; the block stays unfenced
======================================================  ============================================================

5 Registers
===============================================================================

Registers are 32 bits at word addresses. Unlisted addresses read 0 and
writes to them, and to ID and STATUS, are ignored with OKAY. Reserved bits
read 0. Byte strobes select the bytes written. Counters are 16 bits, saturate
at 0xFFFF, and clear on every write to them, also one with no byte strobe
set. A counter also clears on a reset of its own domain and reads 0 while
that reset lasts. A record counter counts each
error record once when it is first sent, not its replays. The clock
column tells which clock domain uses the value. For core and dfi registers
the domain keeps a working copy, and AXI reads return the working copy
except while that domain is in reset, when they return the register file's
value.

=======  ================  ======  =====  ========  ===================================================
Offset   Name              Access  Clock  Reset     Fields
=======  ================  ======  =====  ========  ===================================================
0x000    ID                RO      cfg    4C4D4201  Block identifier
0x004    STATUS            RO      cfg    0         [0] link up, [1] fenced, [2] core in reset,
                                                    [3] dfi in reset
0x010    DFI_TIMING        RW      dfi    0x0F0D    [4:0] WRLAT, DFI cycles from WR to its data;
                                                    [12:8] RDLAT, DFI cycles from RD to rddata_en
0x014    PORT_OFFSET       RW      dfi    0         [2:0] port 0 offset, [10:8] port 1 offset, in
                                                    DFI phases, 0 to 4 (larger values read as 4)
0x018    WRITE_LEAD        RW      dfi    10        [4:0] cycles between a write fetch and its data
0x01C    READ_DRAIN        RW      dfi    64        [7:0] cycles of read data discarded after a reset
0x020    REPLAY_TIMEOUT    RW      core   512       [11:0] cycles without ack progress before replay
                                                    (0 turns the timer off, so a lost NAK is not
                                                    recovered)
0x040    CRC_ERRORS        RC      core   0         Flits discarded for CRC or framing
0x044    SEQ_ERRORS        RC      core   0         Flits discarded for sequence (duplicates not counted)
0x048    REPLAYS           RC      core   0         Replays started by NAK or timeout
0x04C    ACK_IGNORED       RC      core   0         Ack or INIT flits ignored
0x050    SLOT_ERRORS       RC      core   0         Records of kinds 2, 3 and 6
0x054    WRITES_DROPPED    RC      core   0         Records of kind 4
0x058    READS_FAILED      RC      core   0         Records of kind 1
0x05C    CMD_REJECTED      RC      core   0         Records of kinds 5 and 7 and CMD_OVERFLOW drops
0x060    ERROR_LOST        RC      core   0         Error records lost to a full queue
0x064    RDDATA_DROPPED    RC      dfi    0         Read data words discarded (drain, no read expected)
=======  ================  ======  =====  ========  ===================================================

RC means read, and clear by any write. A counter write to a register whose
domain is in reset gets SLVERR.

DFI_TIMING and WRITE_LEAD may be written only while no DRAM, RD or WR command
is waiting or in flight on the DFI side, for example after a dfi reset and
before the RESTART that ends its fence.

6 Timing at the DFI ports
===============================================================================

Let a command be issued in DFI cycle ``t`` (before offsets). Without offsets,
its CA words are on phases 0 and 1 of cycle ``t``, a RD raises rddata_en on
both phases of cycles ``t + RDLAT`` to ``t + RDLAT + 3``, and a WR raises
wrdata_en on both phases of cycles ``t + WRLAT`` to ``t + WRLAT + 3`` with
write beats 0 to 3 of that port. A port with offset ``k`` phases delays all
of its outputs (address, cs_n, wrdata_en, wrdata, rddata_en) by ``k`` phases,
so a burst can start on phase 1. Port 0 carries codeword bits
[320b+159:320b] as beat ``b`` and port 1 bits [320b+319:320b+160].

Read data is taken from each port's rddata and rddata_valid in phase order,
two phase words to a beat, four beats to a burst, whatever the phase of the
first word. Bursts are paired in order: the n-th burst of port 0 and the n-th
burst of port 1 form the n-th codeword.

The issue rules are: a command waits for its spacing after the previous
command's issue, a WR waits until 6 DFI cycles after the previous WR, and a
WR with WRLAT below WRITE_LEAD waits WRITE_LEAD - WRLAT cycles after its
fetch request. Waiting only delays commands, so every spacing that the host
asked for still holds.
