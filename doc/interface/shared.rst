The cases in which two requests meet on one address or resource are given in
the table below, with their outcome or the statement that the order is free.
The detailed rules are in the specification sections named.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Requests that meet
     - Outcome
     - Section
   * - Host table write while the datapath reads the same table
     - The write lands between two reads. An event in flight may use the old
       or the new entry, and different entries of one event may mix old and
       new, so the order is free. The host stops acquisition at the tiles
       before it loads tables.
     - Interfaces 3.1
   * - Weight write while a lane forms a weighted sum
     - The write reaches all four lanes in the same cycle, one cycle after the
       bus write. A sum in progress may use old and new weights.
     - Interfaces 3.7
   * - Setting write (window, guard, gate M and D) during traffic
     - WINDOW and PILEUP_GUARD take effect as the builder register table
       states. A lane takes M and D from the next event to enter its hold
       bank, and the energy window applies from the next event to leave the
       position unit.
     - Interfaces 3.6, 3.7
   * - Counter read while a count of an earlier request is still being
       added to the register RAM
     - The read returns every count of the requests served before it. A
       count not yet written to the RAM is added to the returned word.
     - Specification 11.1
   * - Host request taken in the cycle in which a counter update would read
       or write the register RAM
     - The request is taken, and the counter update follows one cycle later.
       Every count and the register written by the host are exact.
     - Specification 11.1
   * - Received tile SPI word and a counter update written to the register
       RAM in the same cycle
     - The received word is written, and the counter update one cycle later.
       Both are kept.
     - Specification 11.1, 11.5
   * - RX read of a tile whose transfer ends while the read is served
     - The read returns the old or the new word, never a mix of both. A word
       that lands in the cycle in which the read is taken holds the read back
       one cycle, and the new word is returned. After a reg reset the old
       word is zero. A host that has seen DONE reads the new word.
     - Interfaces 4.3, specification 11.5
   * - Host read or write while dp is in reset
     - The bridge refuses the access, sets the error bit of LAST_STATUS and
       counts it in BRIDGE_ERRORS. Nothing is replayed after the reset.
     - Specification 11.2
   * - Stall beginning while a record is on the bus
     - The record in progress is always finished. The board must accept five
       words after it drops ready.
     - Interfaces 5.3
   * - Reject during a switch between live and backlog queue
     - The verdict belongs to the record whose first word left five cycles
       before, whatever queue sends next. A rejected record is sent again
       before any later record of its own queue. The other queue may send in
       between.
     - Interfaces 5.4, specification 10.4
   * - Live single and backlog record ready in the same bus slot
     - The live record is sent. The backlog fills only free slots.
     - Specification 10.4
   * - Second stall while the backlog drains
     - While the spill ring holds any record, new stalled singles are appended
       to its tail, so the backlog stays in order.
     - Specification 10.2
   * - Spill write, backlog read and capture write on HyperRAM
     - Served by the fixed priority of specification 10.3. Capture gives way
       and counts the frames it loses.
     - Specification 10.3
   * - hr reset during a spill burst
     - dp keeps the burst until hr acknowledges it and advances the ring write
       pointer only then, so the burst is written again once and in order.
     - Specification 10.7
   * - Merge FIFO room and a correction entry started in the same cycle
     - hit_room is high only with three free entries, so a writer may act on
       it one cycle late.
     - Specification 6.5
   * - Sixteen tiles on one correction engine group
     - Round robin among the four tiles of a group, frame by frame. A tile
       without merge FIFO room does not block the other three.
     - Specification 5.8
