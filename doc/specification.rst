Fethiye-LCF specification
=========================

Fethiye-LCF is the eight-lane capture front end of a scale-up link protocol analyzer. It taps
accelerator links passively. Each lane partition receives one 106.25 Gb/s PAM4 lane from its SerDes
as 128-bit words on the lane's recovered clock, finds the lane's markers, decodes RS(544,514),
cuts one 640-byte flit out of every codeword and sends timestamped trace records to the top. The
top writes the records into 128 KB of trace banks and drains them onto a 1,024-bit AXI4-Stream
egress. Nothing in the design ever stalls a lane. When storage or egress falls behind, whole
records are dropped and counted.

The design has two levels, built in ASAP7.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - macros
   * - lane partition
     - ``lcf_lane``
     - 8 (``u_lane_0`` to ``u_lane_7``)
     - 75,000
     - 3 fakeregfile_32x46, 3 fakeregfile_128x64
   * - top
     - ``fethiye_lcf``
     - 1
     - 82,000 of its own
     - 16 fakeram7_256x256

Ports and registers are in the interface document. This document gives the function, the formats
and the derivation of the main sizes.

Lane stream
-----------

We number the bits of a lane in the order they arrive. Word ``w`` on ``rx_data`` carries stream bits
``128w`` to ``128w+127``, with stream bit ``128w+i`` on ``rx_data[i]``. Symbol ``s`` is stream bits
``10s`` to ``10s+9``, least significant bit first.

Codewords follow each other with no gap. A codeword is 544 symbols (5,440 bits, 42.5 words), so
consecutive codewords start alternately at two bit offsets that differ by 64. The first codeword
starts at an unknown bit offset in an unknown word.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

* Field GF(2^10) with the primitive polynomial x^10 + x^3 + 1, and alpha = x.
* Generator g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^29).
* Message symbols m_0 to m_513 in the order they are sent. The codeword polynomial is
  c(x) = m(x) x^30 + (m(x) x^30 mod g(x)), where m_0 is the coefficient of x^513. The sent
  symbol ``j`` (0 to 543) is the coefficient of x^(543-j), so the 30 parity symbols come last.
* The decoder corrects up to t = 15 symbol errors. Syndromes are S_i = r(alpha^i), i = 0 to 29.

FEC lanes
~~~~~~~~~

The codeword is striped over four FEC lanes: codeword symbol ``j`` belongs to FEC lane ``j mod 4``.
The transmitter sends every group of four symbols in a fixed order that is unknown to the receiver.
``perm[k]`` is the FEC lane sent in slot ``k`` (0 to 3) of each group, so codeword symbol
``4g + perm[k]`` is sent as stream symbol ``4g + k``. The permutation does not change while a lane
is up.

Marker codewords
~~~~~~~~~~~~~~~~

Every ``marker_spacing``-th codeword is a marker codeword. Its first 12 message symbols carry three
marker symbols of each FEC lane. FEC lane ``f`` carries the pattern ``P_f`` of three symbols, sent in
codeword symbols ``f``, ``f+4`` and ``f+8``. Message symbols 12 to 513 are zero, and the parity is
computed as for any codeword.

.. list-table::
   :header-rows: 1

   * - FEC lane
     - first symbol
     - second symbol
     - third symbol
   * - 0
     - 0x2A5
     - 0x1C3
     - 0x0F6
   * - 1
     - 0x35A
     - 0x0E9
     - 0x2D1
   * - 2
     - 0x16C
     - 0x3B2
     - 0x074
   * - 3
     - 0x0D3
     - 0x25E
     - 0x39B

``marker_spacing`` is a register, 4,096 in service and 16 at the least. Marker codeword ``k`` follows
marker ``k-1`` by ``marker_spacing`` codewords, that is ``85 * marker_spacing / 2`` words. With an odd
spacing the marker's bit offset moves by 64 from one marker to the next.

Flits and idle flits
~~~~~~~~~~~~~~~~~~~~

Every codeword that is not a marker carries one flit, the first 5,120 bits of its message
(symbols 0 to 511, codeword bit ``10j+b`` being flit bit ``10j+b``). The last two message symbols
are not traced. A flit is idle when its bits 31:0 equal the idle code 0xC3C3C3C3.

Lane partition
--------------

Lane front end
~~~~~~~~~~~~~~

The lane front end runs on ``rx_lane_clk``. Input registers at the south pins capture ``rx_data``.
The marker search looks at a 256-bit window made of the previous word (bits 127:0 of the window)
and the current word (bits 255:128). A candidate offset ``d`` (0 to 127) places a marker codeword's
first bit at window bit ``d``, so its 12 marker symbols lie in window bits ``d`` to ``d+119``.

Search
  Each half word, the search tests ``SEARCH_OFFSETS`` (N) candidate offsets. For each offset it takes the
  four stream slots of the first three groups, forms each slot's 30-bit sequence of three symbols and
  compares it with all four patterns. An offset hits when the four slots match four different
  patterns. The hit gives ``perm``.

  The search counts its periods in half words. A search period is ``85 * marker_spacing`` half
  words long, one marker period, and a half word belongs to the period in which it starts. In
  search period ``p`` each half word is tested at the N/2 positions ``b = s + i`` (i = 0 to N/2-1,
  ``s = min(q * N/2, 64 - N/2)``, ``q = p mod ceil(128/N)``) and at the same positions plus 64. An
  odd spacing moves the marker by 64 from one period to the next, which the second set follows, so
  every offset is tested within ``ceil(128/N)`` marker periods at every spacing and phase. N must be
  even. A change of ``marker_spacing`` restarts the search at period 0. Lock is declared on the first
  hit.

Locked operation
  From the hit on, the front end counts words and codewords. It knows where every codeword starts
  and which codewords are markers, from the count alone. At every marker codeword it compares the
  12 marker symbols with the patterns in the locked order. The marker is a miss when more than three
  of the 12 symbols differ, so that the errors that the decoder corrects do not cost lock. Three
  misses in a row lose lock, and the search starts again at period 0. Markers are flagged from the
  count, whether they match or not.

Slip
  A pipelined barrel shifter re-bases the stream at the locked offset. Its output word ``v`` is window
  bits ``d`` to ``d+127``, so every codeword starts at bit 0 or bit 64 of an output word.

Only words after lock are written to the elastic buffer. The first word written after lock is the one
in which the marker codeword that gave the lock starts, so that codeword is the first that the decoder
sees. On a loss of lock the front end writes one more entry, the break entry, with bit 137 set and
bits 130:128 clear, in place of the word after the last locked one. The entry is 138 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - the slipped word
   * - 128
     - a codeword starts in this word
   * - 129
     - that codeword starts at bit 64 (0: at bit 0)
   * - 130
     - that codeword is a marker
   * - 136:131
     - ``perm[2]``, ``perm[1]``, ``perm[0]`` (two bits each, ``perm[0]`` lowest); ``perm[3]`` follows
   * - 137
     - first word after lock, or the break entry after a loss of lock

Elastic buffer and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

The elastic buffer holds 32 entries in three fakeregfile_32x46 macros, written on ``rx_lane_clk`` and
read on ``core_clk``. Pointers are six-bit binary counters, and each side passes its pointer to the
other in Gray code through a two-stage synchronizer. Occupancy on either side is its own pointer
against the other side's synchronized pointer. A write into a full buffer is dropped and counted as
a slip. The elastic buffer's high-water mark is the largest occupancy that the write side has seen.
The lane bridge takes the occupancy through two ``rx_lane_clk`` registers on the core reset before
its running maximum, so the mark follows the occupancy two lane cycles late. A lane reset clears the
occupancy at any moment of the lane clock, and each bit then keeps its old value or falls to zero in
the first register, so the mark never exceeds an occupancy that the write side held.

A reset of either side empties the buffer. The write side is held empty while the lane reset or the
core reset is asserted and until its release has crossed to both sides. In the core domain the lane
reset is registered once (``lane_flush``), and the read side, the deskew state and the gearbox are
flushed from the ``core_clk`` edge at which that register rises, one or two cycles after the
assertion. Until that edge the read side goes on with the words written before the reset.

The read side reads one entry a core cycle at most, while the gearbox has room for it. What it reads
also depends on deskew.

Free running
  With ``deskew_arm`` low, the lane reads whenever the buffer is not empty. This is the only state of
  a lane of an x1 port.

Armed
  When ``deskew_arm`` rises, the lane holds at the next marker word (entry bit 130 and bit 128 set)
  that reaches the head of the buffer. It leaves the word unread and raises ``deskew_marker`` as a
  level.

Release
  On ``deskew_release`` the lane sets its threshold to its read-side occupancy of
  ``DESKEW_RELEASE_LATENCY`` (3) cycles earlier, lowers ``deskew_marker`` and reads again. From then on
  it reads an entry only while its occupancy is above the threshold. The words that came in during the
  collection and release latency drain again, and each lane keeps exactly its skew against the last
  lane in its buffer.

Timeout
  A lane that holds until its write-side occupancy reaches 28 releases itself, lowers
  ``deskew_marker``, counts a deskew timeout and reads free running until ``deskew_arm`` falls.

Later markers
  Outside a hold, the lane pulses ``deskew_marker`` for one cycle as it reads each marker word.

``deskew_release`` outside a hold is ignored. When ``deskew_arm`` falls the threshold is cleared.

Gearbox and decoder
~~~~~~~~~~~~~~~~~~~

The gearbox turns 128-bit entries into groups of eight symbols (80 bits) a core cycle. It starts a
codeword at each entry with bit 128 set, at bit 0 or bit 64 as bit 129 says, and puts the symbols of
every group of four back into FEC lane order with the entry's ``perm``. It numbers codewords with a
32-bit sequence number that starts at 0 after a core reset or a lane reset and counts marker codewords
too. A codeword can be cut short in two ways: the lane reset reaches the core side while it is coming
in, or the lane loses lock (the break entry, or the first word after lock, entry bit 137). The gearbox
then completes it with zero symbols at eight a cycle and flags it incomplete. After a loss of lock
this happens while the lane searches, and the break entry itself is dropped, so the relocked lane
finds the gearbox reading again.

The decoder takes one group a cycle at most and corrects up to 15 symbol errors.

* Syndromes over the codeword at eight symbols a cycle, and a final sum.
* Key equation solver: the reformulated inversionless Berlekamp-Massey algorithm, one iteration a
  cycle, 30 iterations.
* Chien search at eight positions a cycle.
* Forney on two pipelined dividers that take codewords in turn, each fed by a 16-entry queue.
* Delay buffer: three fakeregfile_128x64 used as one 192-bit row that holds two groups (160 bits)
  and their tags, 128 rows deep.

A codeword is uncorrectable when the error locator's degree exceeds 15 or differs from the number of
roots found. This is known only at the end of the Chien search, when most of its groups have left.
An uncorrectable codeword therefore leaves with the corrections made before detection and is flagged.

Latency, from the decoder's input register to its output register, delay-buffer read included, is at
most 150 core cycles. The derivation is below.

Error accounting
~~~~~~~~~~~~~~~~

For every codeword, marker codewords included, the error accounting counts one codeword. A
correctable codeword adds its corrected symbols to the counter of each symbol's FEC lane and steps the
histogram bin of its corrected symbols (0 to 15). An uncorrectable codeword steps the uncorrectable
counter and bin 16, and adds nothing to the FEC lane counters. An incomplete codeword counts only in
its own counter. All counters are 32 bits, saturate, and clear when written.

Flit stage and trace records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``capture_en`` is set, the flit stage makes one record of every flit, or of every run of idle
flits when ``idle_suppress`` is set. Marker codewords give no record, and do not break a run.

* A flit record is ``trace_length`` payload words (1 to 20) followed by a header word. Payload word
  ``w`` is flit bits ``256w`` to ``256w+255``.
* An idle run record is a header word alone. The run closes at the next flit that is not idle, when
  ``capture_en`` or ``idle_suppress`` is cleared, or when it reaches 65,535 flits. A lane reset or a
  loss of lock does not close it, so its record counts the idle flits from before and after the break.
  The record carries the timestamp and sequence number of the run's first flit.
* A record starts only if the lane's credits cover all of its words. Otherwise it is dropped whole and
  counted. The credits are taken when the record starts. An idle run's record starts, and takes its
  credit, at the run's first flit.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - timestamp, the value of ``timestamp`` when the codeword's first group left the decoder
   * - 95:64
     - codeword sequence number
   * - 98:96
     - ``lane_index``
   * - 103:99
     - payload words in this record (0 for an idle run)
   * - 108:104
     - corrected symbols (0 when uncorrectable or for an idle run)
   * - 109
     - uncorrectable (0 for an idle run)
   * - 110
     - idle run
   * - 111
     - incomplete (0 for an idle run)
   * - 127:112
     - idle flits in the run (0 for a flit record)
   * - 255:128
     - zero

The header is sent last, after the decoder's verdict. The bank pair writes it into the record's first
slot, and the reader sees the record only once its header is written.

Trace port
  A 256-bit word goes out as two 128-bit transfers on consecutive cycles, bits 127:0 first.
  ``trace_last`` is high on the second transfer of a record's header. Words of one record are sent in
  order, and records do not interleave. ``trace_credit`` gives one credit, one word of bank space, in
  each cycle that it is high. The lane starts with no credits after a core reset.

Ring node
~~~~~~~~~

Each partition is one node of the register ring, on ``ring_clk``, with one register stage from
``ring_in`` to ``ring_out``. A request for the node's ``lane_index`` is taken off the ring, performed
in the core domain through a request and acknowledge handshake, and answered with a response packet.
The node takes one request at a time. Another request for it that arrives before its response has
left is taken off the ring and dropped without a response. The response starts in a cycle in which
``ring_in`` is idle and ``ring_out`` carries no flit, so behind a passing packet it starts in the
second of two idle input cycles, and it keeps an idle cycle on either side. A packet whose first flit
arrives in the three cycles after the response starts is dropped whole.

The internal ring carries one packet at a time, the master's request or the node's response, so
neither drop happens in the block and packets for other nodes pass unchanged. Only a node that
answers after the master has timed out on it (256 ring cycles) can send a late response that meets
the master's next request.

Top
---

Deskew controller
~~~~~~~~~~~~~~~~~

Lanes 0 to 3 and lanes 4 to 7 each form one x4 port, two x2 ports (lanes 0 and 1, lanes 2 and 3)
or four x1 ports, as ``port_mode`` sets. For each bonded port:

1. While any lane of the port is not locked (``lane_locked`` low, also during its lane reset),
   ``deskew_arm`` is low.
2. With all lanes locked, the controller watches ``deskew_marker`` pulses. When every lane of the port
   has pulsed within 64 core cycles of the first pulse, all lanes have passed the same marker and
   ``deskew_arm`` rises. Arming therefore never falls between the lanes' markers.
3. When ``deskew_marker`` is high on every lane of the port, the controller raises ``deskew_release``
   for one cycle. It leaves one controller flop and reaches every partition's input flop in one core
   cycle.
4. At each later marker, all lanes must pulse ``deskew_marker`` within 4 core cycles of the first
   pulse (one word time plus a cycle of synchronizer uncertainty). Otherwise a deskew error is counted
   and the port is armed again from step 2.
5. A lane that lowers ``deskew_marker`` before the release (timeout) disarms the port, which starts
   again from step 2.

The lanes of one bonded port share one transmit rate. Their recovered clocks differ in phase only.
The +/-100 ppm tolerance applies between ports and against ``core_clk``.

Trace crossbar
~~~~~~~~~~~~~~

The crossbar takes 128-bit transfers from the eight lanes and sends each record to a bank pair,
with three register stages toward the pairs and two back. The middle stage sits at the centre of the
crossbar strip, because a transfer from lane 0 to pair 7 crosses about 800 um, more wire than one core
cycle carries. ``trace_map[k]`` selects the pair of lane k.

* A written ``trace_map[k]`` is applied at a record boundary of lane k at the crossbar input. A
  record goes whole to the pair that was applied when its first transfer arrived.
* A pair's owner is the lowest lane whose applied map selects it. Records of a lane that owns no pair
  are dropped at the crossbar and counted, and a credit is returned to that lane for each dropped word.
* The top keeps each lane's credit balance (credits sent, less words received) and each pair's pool
  (words neither stored, on their way to it, nor held as credit by its owner). A pair sends its owner one
  credit a cycle while its pool is not empty.
* When an applied map changes, every pair's pool is computed again as 512 less its stored and
  incoming words less its owner's balance. A change that would leave a pool below zero waits until
  reads make room.

Trace banks
~~~~~~~~~~~

Eight bank pairs of fakeram7_256x256. A pair is one 512-word ring buffer, even words in bank A and odd
words in bank B. A record's first slot is reserved when it starts and filled by its header, which also
commits the record. Writes take priority over reads.

Reader and egress
~~~~~~~~~~~~~~~~~

Two engines, one for pairs 0 to 3 and one for pairs 4 to 7. An engine reads one pair in a cycle, both
banks at once, and two reads make one 1,024-bit beat of that pair's committed words in order. A read
returns the next two words of the pair, so when it starts on an odd word, bank A is read one row
further on than bank B.
A beat carries one to four words, ``egress_tkeep`` marks them (32 bytes each, from the low end), and
``egress_tdest`` names the pair. Every beat has ``egress_tlast`` set. A beat holds fewer than four
words only when one of its two reads finds fewer than two committed words in the pair, so a record
that commits between the two reads can leave a three-word beat that ends inside it.

Each engine assembles its beats in four slots. Every pair registers its read data beside its banks,
and the engine ORs its four pairs into an arrival register, because the four pairs span 330 um of the
bank row, and steers it from there into the slot of the beat being filled. A beat is started only
while a slot is free, and its slot is full seven cycles after the first read is granted, so four slots
keep an engine at one beat every two cycles.

The egress has two output registers, A and B, each holding one beat with its ``egress_tkeep``,
``egress_tdest`` and valid flag. The pins show A or B through a 2:1 multiplexer at every pin. The
select is one flop copied 36 times, each copy driving the multiplexers of 32 pins, and every copy
changes when a beat is taken (``egress_tready`` and ``egress_tvalid`` high). A and B are loaded in
turn, from the slots of the engines, and only from flops. A register is loaded when it is empty or
when it was taken at the last clock edge, so the one just taken is loaded again in the next cycle
and the egress sends one beat a cycle while both engines have beats. When both engines have a full
slot, they are served in turn. The register at the pins is never loaded while it holds a beat, so a
beat stays on the pins unchanged until it is taken.

Time base
~~~~~~~~~

A 64-bit count of core cycles from the core reset, sent on one bus to every partition with the same
number of registers on every path.

Ring master
~~~~~~~~~~~

The ring master bridges the chip ring (``ring_in``, ``ring_out``) onto the internal ring, which runs
through partitions 0 to 7 and back to the master. Requests for nodes 0 to 7 go around the internal
ring, requests for node 8 reach the top's registers through the same handshake as a partition, and
all other packets pass from ``ring_in`` to ``ring_out``. The master has one request on the internal ring
at a time. Further requests wait in a four-packet queue, and a request that finds the queue full is
dropped and counted. A request with no response after 256 ring cycles is answered with an error.

The master puts an answer on ``ring_out`` only while no passing packet waits in it or arrives, and
after the idle cycle that follows the last packet it sent, so passing packets go first. An answer
needs a gap of at least three idle cycles between two packets at ``ring_in``. A packet that arrives
while an answer leaves is sent up to two cycles late, and each idle cycle beyond the first between
later packets takes one cycle off that delay, so a gap of five idle cycles always lets an answer out.
Packets one idle cycle apart therefore hold an answer back until a longer gap, and the chip ring must
leave such a gap for every answer.

Ring packets
------------

A packet is three 16-bit flits on consecutive ``ring_clk`` cycles with ``ring_*_valid`` high, followed
by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - 15:12
     - node: 0 to 7 a lane partition, 8 the top, 9 to 15 other blocks of the chip ring
   * - 0
     - 11
     - write
   * - 0
     - 10
     - response
   * - 0
     - 9
     - error (response only): the node's core domain was in reset, or the address is not a register
   * - 0
     - 8
     - zero
   * - 0
     - 7:0
     - register address
   * - 1
     - 15:0
     - data bits 15:0 (write data, or read data in a response)
   * - 2
     - 15:0
     - data bits 31:16

A response repeats the request's node, write bit and address. A response with the error bit carries
data zero, and any other response to a write carries the written data. Registers live in the core
domain.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in every domain and level
that uses it. Every reset must be held low for at least 40 ns, ten ``ring_clk`` cycles, so that every
synchronizer and handshake that it clears sees it. No port accepts a transfer while the logic behind
it is in reset.

The core reset's synchronizers have two stages. Counting ``core_clk`` edges from the first that
samples ``core_rst_n`` high at a synchronizer, the logic behind it is released by edge 2 and first
clocked at edge 3. A partition therefore ignores ``trace_credit``, ``deskew_arm`` and
``deskew_release`` at edges 1 and 2 and takes them from edge 3. The time base is zero through edge 2
and holds n from edge n + 2, so its origin is edge 2. A synchronizer that samples the release inside
its setup window can see it one edge later, so the partitions and the top's regions can leave reset one
cycle apart.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - effect
   * - ``rx_rst_n`` of one lane
     - The lane's front end loses lock and its write side empties. The read side sees the reset,
       empties and completes a codeword in progress as incomplete. ``lane_locked`` falls, so the top
       disarms the lane's port. Configuration is kept in the core domain and sent again to the lane
       domain after the reset ends. Other lanes, and partners in a bonded port, carry on.
   * - ``core_rst_n``
     - Every core-domain register of the top and of all partitions returns to its reset value, counters
       clear, the bank pairs empty and the lanes' credits go to zero. The write sides of the elastic
       buffers are held empty until the reset has crossed back. The front ends keep lock, and receive
       the reset configuration after the reset. A ring request for a node whose core domain is in reset
       gets an error response.
   * - ``ring_rst_n``
     - The ring nodes and master return to idle, and a packet on the ring is lost. A register access
       under way in a core domain completes, and its response is discarded. Registers keep their
       values.

In shift mode the reset synchronizers' outputs are held inactive through ``test_mode``, so functional
resets cannot disturb a shift.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - enters at
     - period
     - setup / hold uncertainty
   * - ``core_clk``
     - top north edge, centre; partition north edge
     - 677.966 ps (1.475 GHz)
     - 20 / 8 ps
   * - ``rx_lane_clk`` (``rx_lane_clk_K`` at the top)
     - partition south edge, centre, which is also a top south pin
     - 1,204.58 ps (830.08 MHz + 100 ppm)
     - 36 / 8 ps
   * - ``ring_clk``
     - top west edge; partition west edge
     - 4,000 ps
     - 120 / 8 ps
   * - ``scan_clk``
     - top east edge; partition north edge
     - 5,000 ps, shift mode only
     - 20 / 8 ps

We time the lane clock at its fastest. Lane clocks are asynchronous to each other and to ``core_clk``,
and ``ring_clk`` is asynchronous to all.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, and a
clock multiplexer at the root of each domain of each level selects ``scan_clk``, so every flop and macro
shifts on ``scan_clk``. Each partition has four scan chains and the top four, and every partition chain
has its own top pins, 36 in all.

Clock tree budgets:

.. list-table::
   :header-rows: 1

   * - tree
     - budget
   * - ``core_clk``, top pin to each partition pin
     - balanced trunk along the crossbar strip, about 300 ps
   * - ``core_clk``, partition pin to flops
     - at most 250 ps, skew at most 60 ps
   * - ``core_clk``, any flop at any level
     - at most 650 ps from the root pin, skew across levels at most 120 ps
   * - ``core_clk``, egress and ``egress_tready`` registers
     - 550 ps +/- 25 ps at the slow corner, the controller's clock, and every port register within
       33.9 ps (5% of the period) of the mean arrival of the top's registers at every corner
   * - ``rx_lane_clk``
     - at most 380 ps from the partition pin, skew at most 60 ps

Every Gray pointer bus is held to 600 ps from source flop to first synchronizer, and 150 ps between
bits. The read pointer, which closes the hold timeout's loop, is held to 400 ps and ``near_full`` to
250 ps (Sizes and margins).

The 2,351 egress registers hang below one tap of their own (``clkbuf_egress_tap``), a BUFx24 at
their centroid in the north strip. Once the rest of ``core_clk`` is built, the tree builder gives
the tap a balanced tree of its own, with no copies of the tap, and delay buffers ahead of the tap
set the whole structure's insertion. The tap's tree came out at 5 to 14 ps of spread on estimated
wires, against 65 ps when each leaf was padded to the target after one common tree (run r16).

The egress budgets count from the mean arrival of all the top's registers, and sign-off holds every
port register within 33.9 ps of that mean, so the top's registers as a whole must arrive near the
egress registers' 550 ps. The ``core_clk`` port buffer drives two BUFx24 at the pin: one feeds the
eight partition pins through a tree of their own, and the other feeds the root multiplexer of the
top's own registers over one wire, about 110 ps after the pin. The tree builder balances neither
the partitions' insertion in their views nor the time behind the multiplexer, and after it delay
buffers go in at four places, in this order:

.. list-table::
   :header-rows: 1

   * - group
     - delay buffers
     - target on estimated wires
   * - the top's registers as a whole
     - at the root of their tree, after the multiplexer
     - mean 565 ps
   * - egress registers
     - ahead of the egress tap
     - 555 ps
   * - the top's leaves
     - ahead of each leaf buffer more than 40 ps early
     - 535 ps
   * - partition pins
     - ahead of each pin
     - the top's mean less the partition's own 230 ps

The routed wires move these figures by 10 to 20 ps, in either direction, so the ECO measures the
top's registers and the egress registers on its own extraction before its repairs. It sets the
egress registers to 8 ps before the mean of the top's other registers, within 538 to 555 ps, and
to 4 ps: whole delay buffers ahead of the tap come out or go in (about 24 ps each), and then RVT
delay buffers take their LVT or SLVT twins (about 6 or 10 ps faster), with the same footprint and
wires. The egress outputs are timed from the same mean, and with the egress registers 2 ps after it
one output was left 0.8 ps short of setup while its hold had 11 ps in hand (run r21), so the
registers stand a little before the mean. Shared by the two, the multiplexer and the top's root
buffers keep the top's own paths' skew unchanged.

In run r22 the top's registers came to a mean of 545.3 ps at the slow corner (516.8 to 581.9 ps),
the egress registers to 534.0 to 542.9 ps, within 8.4 ps of the mean that sign-off takes, and the
registers of both levels lay within 65.0 ps of each other in flat timing, against 100.3 ps in r20.
On the release 1.2 layouts (run r27) the top's mean is 543.9 ps (509.4 to 601.2 ps), the egress
registers lie at 533.8 to 550.4 ps, and the registers of both levels within 91.8 ps of each other. Placed next to the pin, the multiplexer would drive its
whole tree from the edge, so it stays where placement put it, at the middle of its registers.

Every clock pin must see at most 60 ps of slew at TT. The tree aims at 60 ps at the slow corner,
which leaves the slow corner's 20 to 30% for the routed wires, and each leaf drives at most the tree
builder's 64 sinks. Leaf buffers of registers inside a fence stay inside it: legalized outside the
trace banks' channels, they stood up to 40 um from their registers and missed 60 ps on 1,068 pins.
Kept inside, a leaf buffer was still legalized at one end of its channel and drove registers along
the channel's 84 um, and 420 pins missed (82.3 ps at most, run r17). After the tree is built, a leaf
whose registers lie on both sides of a gap of over 8 um (a bank between them) gets a copy of its
buffer for the far side, and every leaf buffer that stands more than 10 um from the middle of its
registers' bounding box is placed at the nearest free site there, inside its own fence or outside
every fence, while the cells around it make room. On r17's tree with estimated wires this took the
worst clock-pin slew at TT from 135 ps to under 55 ps (run r19).

Boundary timing
---------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - lane inputs
     - 480 ps max, 0 ps min, from ``rx_lane_clk`` at the partition pin
   * - ``deskew_release``, ``deskew_arm``, ``timestamp``
     - one core cycle, top flop to partition input flop, up to 350 um
   * - trace data, credits, ``deskew_marker``, ``lane_locked``
     - a register at each end of every partition pin
   * - egress outputs
     - 340 ps output delay, flop under its pin
   * - ``egress_tready``
     - 305 ps input delay, then the 36 select flops of the egress
   * - ring in and out
     - 2.0 ns input and output delay
   * - shift mode ports
     - 2.0 ns input and output delay against ``scan_clk``

Where one delay is given it is the maximum, and the minimum is 0. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 5 fF.

The top reads the partition through one timing view a corner: the functional view, joined by every
``scan_clk`` arc of the shift view. In the shift mode the partition's registers take ``scan_clk``
about 300 ps after its ``core_clk`` pin would clock them, so the shift mode's checks at the data
inputs must count from ``scan_clk``. Timed from ``core_clk``, the timestamp inputs passed at the top
and missed hold by up to 28.4 ps in flat timing (run r17).

The ``egress_tready`` path has 678 - 20 - 305 = 353 ps from the pin to the select flops, with their
clock at the controller's 550 ps. It drives only the 36 select copies, through an AND with
``egress_tvalid`` and an XOR at each copy, so it needs a small buffer tree and no load enable of the
1,160 output flops. Because A and B are loaded from flops alone, no path runs from ``egress_tready`` to
the output data. The egress flops have no clock gate, so their clock is the plain tree that is held to
the capture-memory controller's clock.

Sizes and margins
-----------------

Partition size and the search width
  The marker search width ``SEARCH_OFFSETS`` is 8. The first synthesis gave 76,625 partition cells at
  the planned width of 32 and 74,488 at 8. The search's comparisons are symbol matches at fixed window
  positions, which all offsets share, so the width moves the size by under 3%. The decoder alone is
  53,000 cells, 28,000 of them in the key equation solver's 122 GF(2^10) multipliers (run r01). The
  first plan of 37,000 partition cells and 38,000 of the top's own left the decoder out of account, so
  the planned sizes are corrected to 75,000 cells for the partition at ``SEARCH_OFFSETS`` = 8 and
  82,000 for the top's own cells, which synthesis gave as 81,533 (run r12). Lock takes up to 16 marker
  periods, 3.4 ms at a spacing of 4,096.

Line rate and decoder throughput
  A lane word is 1,204.7 ps at 830.08 MHz. A codeword is 42.5 words, 51.2 ns, which is 75.5 core
  cycles. The decoder takes 8 symbols a cycle, one codeword every 68 cycles, so it has 10% in hand at
  line rate.

Decoder latency
  From the decoder's input register to its output register, delay-buffer read included:

  .. list-table::
     :header-rows: 1

     * - stage
       - cycles
     * - input register, gearbox and reorder
       - 3
     * - syndromes at line rate (75.5 cycles) and the final sum
       - 77.5
     * - key equation solver
       - 32
     * - Chien search pipeline
       - 5
     * - Forney queue wait (worst, 15 errors in one codeword)
       - 18
     * - delay-buffer read, correction, output register
       - 4
     * - total, bound 150
       - 139.5

Lane to timestamp
  In free running, a codeword's last group reaches the decoder's input register 20.6 to 24.5 core
  cycles after the ``rx_lane_clk`` edge at which the input registers take the codeword's last word.
  Its first group leaves the decoder, which fixes the header's timestamp, 81.6 to 85.5 core cycles
  after that edge. The time base takes a count two ``core_clk`` edges before the partition's
  ``timestamp`` input register does, so the count in the header was taken 79.6 to 83.5 cycles after
  the last word. The ranges cover lock offsets 0 to 127, both starting bits of a codeword in its word
  and the whole range of phases of the lane clock against ``core_clk``, at +100 and -100 ppm. They
  come from simulation with no delay on the crossings. The write pointer's crossing adds its own delay
  to both ends, at most 600 ps by the constraints, and one core cycle more when a synchronizer
  resolves late. With a deskew threshold the words held in the buffer add to the range.

Delay buffer
  A group must stay in the delay buffer for at most 150 cycles, and at most one group arrives a cycle.
  128 rows of two groups hold 256 groups, so the buffer cannot be overrun.

Elastic buffer occupancy
  The figures are the leading lane's occupancy as its write side sees it, which is what a slip depends
  on, for a 25 ns skew inside an x4 port.

  .. list-table::
     :header-rows: 1

     * - item
       - during the first hold
       - after release
     * - 25 ns of skew at 1.2047 ns a word
       - 20.8
       - 20.8
     * - marker collection and release, about 7 core cycles
       - 3.9
       - drained
     * - write pointer synchronization into the core domain
       - 1.7
       - 1.7
     * - read pointer back into the lane domain
       - 2.6
       - 2.6
     * - threshold dither
       -
       - 1
     * - total, of 32
       - 29
       - 26

  The hold timeout at 28 lies between the 26 of normal operation and the 32 at which a word is lost.
  The first hold's 29 counts the words that arrive while the release is collected, and the write side
  sees those only after the release has taken effect: in the 25 ns workload run it reached 28 five to
  seven core cycles after the release, so the timeout acts on about 3.4 ns of further skew (run r17).

  After a timeout the write side goes on filling until it sees the first read. ``near_full`` is set at
  the lane edge that brings the occupancy to 28, and every later lane edge can write a word. The
  worst case is a hold whose head and skid register both hold a word, so that the first read waits
  for the head to leave. The loop then takes, with the constraints' bounds on its two crossings:

  .. list-table::
     :header-rows: 1

     * - step
       - at most
     * - ``near_full`` to its synchronizer
       - 250 ps
     * - two synchronizer edges, the timeout edge and the edge that takes the head, 4 x 677.966 ps
       - 2,712 ps
     * - read pointer to its synchronizer
       - 400 ps
     * - two synchronizer edges on the write side, 2 x 1,204.58 ps at +100 ppm
       - 2,409 ps
     * - total, against five lane cycles (6,023 ps)
       - 5,771 ps

  The write side therefore sees the first read before its fifth write after ``near_full``. The worst
  occupancy after a timeout is 32 of 32, and no word is lost. The two crossings may take 902 ps
  together, and their bounds leave 252 ps of that for clock skew, against at most 60 ps in each
  domain. ``make unit-timeout`` runs 300 timeouts at +100 and at -100 ppm with the bounds plus
  60 ps as crossing delays: every one reached 32 and none slipped. At the general crossing bound
  (677 ps and 600 ps) 236 of 300 slipped.

Trace and egress bandwidth
  A record is at most 21 words (20 payload words and the header) for each codeword, one every 75.5
  cycles, so a lane needs at most 0.28 words a cycle. The trace port carries 0.5. Eight lanes need at
  most 2.2 words a cycle, 0.56 beats of four words, and the two reader engines give one beat a cycle.
  A bank is written in at most 14% of cycles, so writes taking priority do not starve the reader.

Crossbar wiring
  The crossbar carries 8 x 128 data wires and their valid and last flags, about 1,040 wires across the
  crossbar strip. With each reader engine's 512-bit bus and the narrow buses, about 2,250 horizontal
  wires cross the centre, about 60% of the M2, M4 and M6 tracks there. We judge it at global routing,
  and widen the crossbar strip, not the channels, if it overflows.

Floorplan
---------

Lane partition, 1:2 tall, its outline computed from the synthesized area at 62% starting utilization:

* South 40%: input registers on the lane pins, the comparator array directly above them next to the
  lane clock entry, then the search control and the slip shifter.
* A band with the three elastic-buffer macros, pins facing the logic, and the Gray pointer source flops
  and first synchronizer stages within a few microns of each other.
* North 60%: gearbox and syndromes at the band, the key equation solver, Chien and Forney, the delay
  buffer macros near the east edge (two stacked facing west and the third beside them), error
  accounting, the flit stage and the trace and deskew port registers along the north edge. The ring
  node sits at the west edge.
* Routing M1 to M6, supply pins on M6.

Top, about 2.5:1:

* The eight partitions stand in a row on the south edge, with channels of 8 um (12 um at most) and no
  cells in them. A 3.51 um strip of rows runs under them along the edge. It holds a buffer for each of
  their 1,040 ports, the lane clocks' included, within a few microns of its pin. The partitions' 2 um
  keep-out leaves five rows of it, and each partition's 130 ports need about 65 um of them.
* A crossbar strip above them holds the crossbar and credit pipelines, with the deskew controller and
  time base at the centre and the ring master at the west end.
* The bank row holds the eight pairs at their own pitch, pair K nearest partition K. Bank A is mirrored
  (pins east) and bank B is not (pins west), around a 15 um channel with the pair's logic.
* A north strip holds the reader's beat assembly and the egress skid buffer at the centre, under the
  egress pins. Egress pins and ``core_clk`` are in the middle of the north edge, ring pins on the west
  edge, scan pins on the east edge.
* Routing to M7. M8 and M9 carry power only.

Power
-----

* Partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6, and macro grids onto the register
  files' M4 supply pins.
* Top: M7 straps join the partitions' M6 pins and the top's own M5 and M6 grid to an M8 and M9 mesh.
  The mesh is fed by the package's micro-bumps: a 40 um grid of 20 um pads, VDD and VSS in alternate
  columns, so that each rail has a bump every 40 um along a column every 80 um (108 VDD and 99 VSS
  bumps over the die). A pad lands on the M9 straps of its own rail beneath it.
* Static IR drop is at most 3% per rail in total. The drops of the two levels add, so the partition
  gets 1.2% and the top 1.8%.
* Macro power, all estimates: 4 mW per fakeram7_256x256, 1.5 mW per fakeregfile_128x64 and 1.0 mW
  per fakeregfile_32x46. Figures that rest on them are estimates too.
* Vt: LVT by default, SLVT only where a path needs it and at most 25% of the cells of each level.

The top's grid follows from its current. At TT the design draws 0.90 W (run r16), 1.28 A a rail, of
which the eight partitions take 0.64 W through their M6 pins (3.8 W/mm2 over their area). The top's
own cells draw about 0.2 W: 62 mW in the crossbar strip (1.4 W/mm2), 39 mW in the north strip, most
of it in the 350 um under the egress pins (3.7 W/mm2), 35 mW in the banks' channels and 66 mW in the
banks (by region from r14's power report). A VDD bump serves 3,200 um2, about 12 mA.

We split the top's 12.6 mV as follows:

.. list-table::
   :header-rows: 1

   * - part
     - share
     - grid
   * - spreading in M9 and M8 from each pad
     - 2 mV
     - straps 2 um wide (the layers' widest), 1 um apart (the wide-wire rule), on a 6 um pitch a pair,
       so that each rail covers a third of both layers. At 0.4 ohm a square that is about 0.6 ohm a
       square a rail for the two layers together, and the spreading from a 20 um pad to 40 um gives
       about 0.13 ohm, 1.6 mV at 12 mA.
   * - M7 down to the partitions' pins and the top's M6
     - 2 mV
     - 0.544 um straps on a 10.8 um pitch a pair, fed by M8 every 6 um, so that no current runs more
       than 3 um along M7.
   * - M6 and M5
     - 2 mV
     - 0.288 um M6 straps and 0.12 um M5 straps, each on a 5.4 um pitch a pair, and M5 at 2.7 um over
       the banks, where it reaches their M4 pins, and in the channels between them.
   * - M1 and M2 rails and the via stacks to M5
     - 6.6 mV
     - the cells' 18 nm rails reach a via stack to M5 within 2.7 um at a 5.4 um pitch.

The rails hold their share only where the current is spread. A leaf clock buffer draws about
0.06 mW, and a cluster of a dozen such buffers at one end of a bank channel drew 27 mV through the
rails with M5 at 5.4 um (3.89%, run r16), where the rest of the die stayed under 10 mV. M5 at 2.7 um
cured it on the same layout (1.34% on VDD, 1.39% on VSS), but it takes tracks from the crossbar's
channel mouths, and there the ECO's reroute did not converge (380 to 1,061 router markers, run
r19). The cure that the flow keeps is at the cause: the leaf buffers stand in the middle of their
registers along the channels (Clocking), and with M5 at 5.4 um the drop came to 1.79% on VDD and
1.66% on VSS (run r19), worst at a clock buffer at the top end of a bank channel. On the release
layout, whose leaves across the banks were split as well, 7 of 521,069 rail points at the top end of
pair 3's channel reach 2.02% on VDD and the rest of the die meets 1.8% (run r20).

The channels' rows are 11 um long, and with M5 at 5.4 um a rail's end beside a bank lies up to 4.7 um
from a strap of its net. A clock buffer of the tree's upper levels at that end (a BUFx8 or BUFx16f
driving 30 to 45 fF at 1.475 GHz) drew its current along that length of 18 nm rail: 14.1 mV at the
top end of one channel (run r20) and 18.1 mV at the foot of another (run r21). Each M5 strap in a
channel therefore has a copy 2.7 um to either side, over the channel's own rows, where the copy still
crosses every rail of the channel, so that no rail end lies more than 2.7 um from its net's strap.
The crossbar strip under the channels keeps M5 at 5.4 um, since the crossbar's nets enter the
channels there. With the copies the top's worst drop is 1.34% on VDD (run r21).

The partition's grid follows the same rule. With M5 at 5.4 um over the whole partition, a cluster of
leaf clock buffers beside the elastic-buffer macros drew 1.26% on VDD through the rails against the
partition's 1.2% (run r26). Its M5 straps therefore come every 2.7 um, which the partition's routing
can spare, and its worst drop is 0.91% on VDD and 0.92% on VSS, at an elastic-buffer register file
(run r27).

Test plan
---------

Each level has a self-checking testbench written from this document, with its own encoder, error
injection, FEC lane order, bit offsets, lane skew and lane clocks. Its runs are named by test below
(lane ``resets`` is the partition bench's ``+test=resets``). The sign-off command runs every one on the
RTL, and on the netlists from three random register states and from all ones.

Deskew under skew and ppm
  The top ``workload`` run bonds lanes 0 to 3 and lanes 4 to 7 as two x4 ports, the first at +100 ppm
  and the second at -100 ppm. In each port a random lane leads, another trails it by exactly 25.0 ns
  with the same marker offset, and the other two lie between them. The run fails on any elastic-buffer
  slip, hold timeout or deskew error, and on occupancy that grows from marker to marker over 10 marker
  periods. It prints ``eb_max_occupancy``, the highest write-side occupancy of any lane.

Register ring at other clock ratios
  ``ring_clk`` is asynchronous to every other clock, so the register handshake must hold at any ratio.
  The top ``crossbar`` run ends with ``core_clk`` slowed to 64 ns. Every node then takes a read, a
  write and a read-back queued back to back, and the run fails unless each request gets exactly one
  response with the expected data and no packet follows the last one for 60 ring cycles.

Loss of lock and relock
  .. list-table::
     :header-rows: 1

     * - rule
       - runs
     * - a codeword cut by a loss of lock is the only one flagged incomplete, no write into the elastic
         buffer slips, and the marker that gives the next lock is the first codeword decoded after it
       - lane ``relock``: at spacing 16 three markers in a row arrive with 6 of their 12 marker symbols
         wrong, and the lane locks again at a later clean marker. ``eb_slips`` must not change,
         ``incomplete`` must rise by exactly 1, the locking marker must be counted and the first flit
         after it traced whole, with the sequence numbers running on from the cut marker.

Resets
  .. list-table::
     :header-rows: 1

     * - rule
       - runs
     * - each reset alone, in mid-traffic
       - lane ``resets``; top ``resets`` (one lane's reset, then the other seven lanes' together
         without the core reset, on all eight lanes); top ``deskew_late`` (a lane reset in a bonded port, whose
         partners carry on)
     * - an access in the first cycle after each reset ends
       - lane ``resets`` (a read after the lane reset, a credit and a write after the core reset, a
         write in the first ring cycle after the ring reset); top ``resets``; top ``reset_cycles`` (the
         core reset ending in each core cycle of the first half of an access, and the ring reset in each
         ring cycle of a packet and the access behind it)
     * - each reset at 40 ns, alone and all together
       - lane ``resets``; top ``resets``
     * - from a random start
       - lane ``resets`` and ``reset_cycles``, top ``reset_cycles``: inputs toggle at random with every
         reset released, then the resets fall in random order. The netlist runs start from random
         register values.
     * - in each cycle of the ring handshake
       - lane ``resets`` (ring reset in each ring cycle of a write); lane ``reset_cycles`` (core reset in
         each core cycle of a read, ring reset ending in each ring cycle around a packet for another
         node); top ``reset_cycles`` (core reset in each core cycle of an access to the top, asserted
         and ending; ring reset asserted in each ring cycle of an access to the top, and ending in each
         ring cycle of a packet for another block and an access behind it)
     * - in each cycle of the pointer synchronizers
       - lane ``reset_cycles``: lane reset and core reset in each core cycle after a deskew release,
         while the read pointer moves for the first time since the hold
     * - in each cycle of the configuration handshake
       - lane ``reset_cycles``: lane reset asserted in each core cycle of a ``marker_spacing`` update,
         and released in each of 16 core cycles after a write's last flit, after which the lane must
         lock and keep lock at the new spacing; elastic buffer unit bench (``make unit``): the spacing
         written in each core cycle after the lane reset's release reaches the core side
     * - in each cycle of the status handshake
       - lane ``reset_cycles``: the 44 core resets of the read sweep fall at unrelated phases of the
         free-running high-water handshake, each followed by a ``lane_status`` read. No sweep is tied
         to that handshake's own cycles or to the event toggles (slip, marker miss, loss of lock).

RTL freeze
----------

The RTL is frozen at its last change, commit d33c874. Every later change needs a reason from a
report, a review finding or a failing test, and its commit gives that reason. Two later changes
touched assertions only, and neither netlist changed. Commit e2eeaf9 gated two assertions on the
reset after the top's gate-level runs failed on them. Those runs still failed, because the partition's
reset starts from a random value there too, so commit d54e82a arms every assertion of the partition
only on the clock edge after a reset has been seen. For release 1.2, commit a46effd added the
crossing assertions (Gray pointers, held data, reset-domain crossings) and changed no netlist, and
commit a16bca1 changed the lane bridge's spacing send after the new spacing assertion failed: a
resend after the lane reset and a ``marker_spacing`` write within seven core cycles could toggle
twice before the lane took the first. A send now waits seven core cycles after the one before, which
adds four registers to the partition. For release 1.3, commits 3505f7b, ea3016a and d427da2 changed
the partition's front end, elastic buffer and lane bridge after the lane bench's ``relock`` run and
the lane reset check failed on them (Fethiye-LCF release notes). For release 1.4, commit 87e18b6
put two registers ahead of the lane bridge's running maximum after the lane reset check of the lane
domain failed on the high-water sample (design review, row C25). The outlines below are frozen with the
RTL and did not change.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die_area_um2
     - basis
   * - ``lcf_lane``
     - 102.60 x 203.04
     - 20,832
     - 11,308 um2 of synthesized cells with scan flops and 1,149 um2 of register files at 62%
       starting utilization of a 1:2 core (100.44 x 200.88 um), 1.08 um margins
   * - ``fethiye_lcf``
     - 907.20 x 376.92
     - 341,942
     - eight partitions with 8.4 um channels, a 50 um crossbar strip, the 84 um bank row with its
       halos and a 30 um north strip, 10 um side strips and 1.08 um margins (907.20 x 373.41 um at the
       freeze), and a 3.51 um strip for the port buffers under the partitions, within the 342,000 um2
       that the outline allows
