Fethiye-LCF interface
=====================

This document gives every port and register of both levels, and the outcome wherever two requests
meet on one resource. Formats of the lane stream, records and ring packets are in the specification.
All registers are 32 bits wide, live in the core domain and are reached over the ring. Bits that no
field names read as zero, and writes to them are ignored. Addresses that no table lists answer a read
or a write with the error bit and data zero, and a write to them changes nothing.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``rx_lane_clk``
     - in
     - 1
     -
     - south
     - lane recovered clock, 830.08 MHz +/-100 ppm
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - south
     - lane reset, active low
   * - ``rx_data``
     - in
     - 128
     - ``rx_lane_clk``
     - south
     - lane word, stream bit ``128w+i`` on bit ``i``
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.475 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``trace_data``
     - out
     - 128
     - ``core_clk``
     - north
     - half of a trace word
   * - ``trace_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - ``trace_data`` holds a transfer
   * - ``trace_last``
     - out
     - 1
     - ``core_clk``
     - north
     - second half of a record's header
   * - ``trace_credit``
     - in
     - 1
     - ``core_clk``
     - north
     - one credit in each cycle that it is high
   * - ``deskew_arm``
     - in
     - 1
     - ``core_clk``
     - north
     - the lane's bonded port is armed (level)
   * - ``deskew_marker``
     - out
     - 1
     - ``core_clk``
     - north
     - high while holding at a marker; a one-cycle pulse at each marker read otherwise
   * - ``deskew_release``
     - in
     - 1
     - ``core_clk``
     - north
     - one-cycle release of a hold
   * - ``lane_locked``
     - out
     - 1
     - ``core_clk``
     - north
     - the front end is locked and the lane is out of reset
   * - ``timestamp``
     - in
     - 64
     - ``core_clk``
     - north
     - time base
   * - ``lane_index``
     - in
     - 3
     - static
     - north
     - the partition's number, tied at the top
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 200 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - every flop on ``scan_clk``, resets held inactive
   * - ``scan_in``
     - in
     - 4
     - ``scan_clk``
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - north
     - chain outputs (tied low in the RTL, wired by the scan step)
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring flit from the previous node
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     -
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - east
     - ring flit to the next node
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - east
     -

Every output leaves a flop, and every input except the clocks, resets and ``lane_index`` is captured by
a flop, so that each boundary path is one register to register path.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north, centre
     - core clock, shared with the capture-memory controller
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset
   * - ``egress_tdata``
     - out
     - 1024
     - ``core_clk``
     - north
     - four trace words, word 0 in bits 255:0
   * - ``egress_tkeep``
     - out
     - 128
     - ``core_clk``
     - north
     - bytes present; whole words from the low end
   * - ``egress_tlast``
     - out
     - 1
     - ``core_clk``
     - north
     - high on every beat
   * - ``egress_tdest``
     - out
     - 3
     - ``core_clk``
     - north
     - bank pair of the beat
   * - ``egress_tvalid``
     - out
     - 1
     - ``core_clk``
     - north
     - AXI4-Stream valid
   * - ``egress_tready``
     - in
     - 1
     - ``core_clk``
     - north
     - AXI4-Stream ready
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - west
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - west
     - chip ring in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - west
     - chip ring out
   * - ``rx_lane_clk_K``, ``rx_rst_n_K``, ``rx_data_K``
     - in
     - 1, 1, 128
     - ``rx_lane_clk_K``
     - south, at partition K
     - lane K, for K = 0 to 7
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - east
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - ``scan_clk``
     - east
     - bits 4K+3:4K are partition K's chains, bits 35:32 the top's

AXI4-Stream rules hold at the egress: ``egress_tvalid`` never falls, and the beat never changes, until
it has been taken with ``egress_tready`` high. ``egress_tvalid`` is low during a core reset.

Lane partition registers
------------------------

Node number ``lane_index``. Counters are 32 bits, saturate, and clear on any write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``lane_id``
     - RO
     - 0x4C430000 + lane
     - bits 31:16 0x4C43, bits 2:0 ``lane_index``
   * - 0x01
     - ``lane_control``
     - RW
     - 0x0
     - bit 0 ``capture_en``, bit 1 ``idle_suppress``
   * - 0x02
     - ``marker_spacing``
     - RW
     - 4096
     - bits 12:0. A write whose 32-bit value lies outside 16 to 4,096 is ignored.
   * - 0x03
     - ``trace_length``
     - RW
     - 20
     - bits 4:0, payload words. A write whose 32-bit value lies outside 1 to 20 is ignored.
   * - 0x04
     - ``lane_status``
     - RO
     -
     - bit 0 locked, bit 1 holding at a deskew marker, bit 2 deskew threshold set, bits 13:8 elastic
       buffer high-water mark (clears on a write to this address), bits 31:16 credits
   * - 0x05
     - ``lock_losses``
     - counter
     - 0
     -
   * - 0x06
     - ``marker_misses``
     - counter
     - 0
     - markers with more than three wrong symbols while locked
   * - 0x07
     - ``eb_slips``
     - counter
     - 0
     - writes dropped by a full elastic buffer
   * - 0x08
     - ``deskew_timeouts``
     - counter
     - 0
     -
   * - 0x09 to 0x0C
     - ``corrected_fec_lane_0`` to ``_3``
     - counter
     - 0
     - corrected symbols of correctable codewords, by FEC lane
   * - 0x0D
     - ``codewords``
     - counter
     - 0
     - all decoded codewords, markers included
   * - 0x0E
     - ``uncorrectable``
     - counter
     - 0
     -
   * - 0x0F
     - ``incomplete``
     - counter
     - 0
     -
   * - 0x10 to 0x20
     - ``histogram_0`` to ``_16``
     - counter
     - 0
     - codewords with 0 to 15 corrected symbols; bin 16 uncorrectable
   * - 0x21
     - ``records``
     - counter
     - 0
     - records sent, idle runs included
   * - 0x22
     - ``records_dropped``
     - counter
     - 0
     - records dropped for want of credits
   * - 0x23
     - ``idle_flits``
     - counter
     - 0
     - idle flits folded into runs, whether the run's record is sent or dropped

Top registers
-------------

Node number 8.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``top_id``
     - RO
     - 0x4C430008
     - bits 31:0 0x4C430008
   * - 0x01
     - ``port_mode``
     - RW
     - 0x0
     - bits 1:0 lanes 0 to 3, bits 3:2 lanes 4 to 7: 0 four x1, 1 two x2, 2 one x4, 3 four x1
   * - 0x02
     - ``trace_map``
     - RW
     - 0xFAC688
     - bits 3k+2:3k the pair of lane k (reset: lane k to pair k)
   * - 0x03
     - ``trace_map_applied``
     - RO
     - 0xFAC688
     - the maps in use
   * - 0x04
     - ``deskew_status``
     - RO
     -
     - bits 7:0 lane armed, bits 15:8 lane released
   * - 0x05
     - ``time_low``
     - RO
     -
     - time base bits 31:0; a read also holds bits 63:32 for ``time_high``
   * - 0x06
     - ``time_high``
     - RO
     -
     - bits 63:32 held at the last read of ``time_low``
   * - 0x07
     - ``ring_dropped``
     - counter
     - 0
     - requests dropped by a full queue
   * - 0x08 to 0x0F
     - ``deskew_errors_0`` to ``_7``
     - counter
     - 0
     - failed alignment checks, counted at the port's lowest lane
   * - 0x10 to 0x17
     - ``crossbar_dropped_0`` to ``_7``
     - counter
     - 0
     - records of lane k dropped because lane k owns no pair
   * - 0x18
     - ``egress_beats``
     - counter
     - 0
     -

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two lanes map to one bank pair
     - The lower lane owns the pair. The other lane's records are dropped whole at the crossbar and
       counted in its ``crossbar_dropped``, and a credit returns to it for every dropped word.
   * - A write and a read on one bank in one cycle
     - The write wins. The engine reads that pair in a later cycle.
   * - Both engines ready in one cycle
     - They serve disjoint pairs and never meet. At the egress the two engines' beats alternate when
       both have one.
   * - A ring access to a node whose core domain is in reset
     - Answered at once with the error bit, data zero, nothing written.
   * - A ring access during the node's ring reset
     - Ignored. The master answers with an error after 256 ring cycles.
   * - A packet under way when the node's ring reset ends
     - The node is released two ``ring_clk`` cycles after ``ring_rst_n`` rises. A packet that started
       before that is dropped whole, also when it is addressed to another node, and the node takes the
       ring again from its next idle cycle. It neither answers nor passes on a fragment.
   * - ``deskew_release`` while the lane is not holding
     - Ignored.
   * - ``trace_map`` written while a record of that lane is in flight
     - The record goes whole to the old pair, and the new map applies at the lane's next record.
       Pools are computed again as the specification says.
   * - ``egress_tready`` falls while a beat is held
     - The beat stays on the pins unchanged until ``egress_tready`` is high.
   * - A second request arrives at the ring master while one is outstanding
     - It waits in the four-packet queue, in order. With the queue full it is dropped and counted.
   * - ``marker_spacing`` written while locked
     - The new spacing goes to the lane domain and applies from the next marker period; the lane
       loses lock if its markers no longer match.
   * - ``capture_en`` cleared during a record
     - The record in progress completes. No record starts after it.
