diff --git a/doc/interface.rst b/doc/interface.rst
index 16c941b..22146b4 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -140,18 +140,29 @@ First beat while a packet is open                The open packet ends as if tlas
                                                  (a tile being forwarded is ended with
                                                  ``tile_error`` and counted), then the new packet
                                                  starts
-Configuration beat                               Written to its register; unknown addresses are
-                                                 ignored
+Configuration beat at a register's address       Written to its register
+Configuration beat at any other address          Written nowhere; counted
 ===============================================  ================================================
 
 After ``rst_n`` no packet is open, so the parser drops beats until the next
 first beat, and counts them as one stray packet. Every dropped packet counts
-once, when it is found bad; a configuration packet is never counted.
+once, when it is found bad, and every configuration beat at an unknown
+address counts once, whether the packet has one beat or many. A
+configuration packet is otherwise never counted.
 ``tdata[63:32]`` of a tile header is not compared. A partition that receives ``tile_error`` discards the tile and
 requests it again with a new tag. The drop count is a 16-bit counter,
 cleared by ``rst_n``, that stops at 65,535 and is reported in every status
 record.
 
+A dropped packet is counted in the cycle after the parser handles the beat
+that shows it bad. An unknown write is counted one cycle later than that,
+when the write leaves the parser's write register, since the address is
+decoded there. If a dropped packet is counted in that same cycle, the
+write's count waits until the first cycle in which no drop is counted. A
+cycle that counts a drop handles no register write, so the next cycle
+brings no unknown write, at most one count waits, and none is lost or
+counted twice.
+
 ``s_axis_tready`` comes from a two-entry skid buffer. While the parser
 forwards a tile, it follows that partition's ``tile_ready``: a partition
 takes a beat at most every other cycle.
@@ -365,5 +376,10 @@ Previous track store                        Prefetch reads only
 Swap against late writes                    The swap waits for the frame's last write
 START during a frame                        Held, and starts the next frame at the end of this
                                             one; further STARTs are not counted
+Drop count and the status record            The record carries the count as it stands when the
+                                            record enters the output FIFO. It holds the counts
+                                            of every beat accepted before the frame's START
+                                            beat; for a beat accepted after that beat, whether
+                                            its count is in this record or a later one is free
 Configuration write during a frame          Goes to the shadow copy, active at the next start
 ==========================================  ==================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index 4e409ac..57bfd57 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -225,6 +225,39 @@ values.
 Records of one column leave in row order. The order between columns, and
 between partitions, is free.
 
+Drop count
+----------
+
+The parser keeps the drop count of the status record. A packet is dropped
+on the beat that shows it bad, and the count steps on the next edge, as
+before. A configuration beat writes its address and data into the
+parser's write register, and the address is decoded from that register in
+the next cycle, as the write goes to the registers. A write to none of the
+seven addresses steps the count there, one cycle later than a drop would.
+
+Both kinds can meet in one cycle: an unknown write leaves the write
+register while the next beat is found bad. The counter steps by one, so
+the drop is counted and a flag, ``count_pending_q``, keeps the write's
+count. The flag steps the count in the first cycle without a drop, and it
+stays set while drops keep coming. It never needs to hold two
+counts, because a cycle that counts a drop takes no register write, so the
+cycle after it brings no unknown write. Writes to unknown addresses in
+consecutive beats come out of the write register one a cycle, so they are
+counted one a cycle as well. The flag is cleared by ``rst_n`` with the
+count, and it never steps a count that has reached 65,535. The interface
+gives the host's view (section "Parser rules").
+
+In release 2.1 this logic is a metal-only change on the routed top of
+release 2.0, built from spare cells. The decode is made beside the
+configuration registers' own decode, from nine spares of the parser's east
+cluster, and it reuses that decode's gates. The count's enable and the flag
+are made beside the incrementer's carry-in, from five spares of the output
+FIFO's nearest cluster, because the drop path has too little slack for the
+400 um to the nearest parser cluster and back. The flag is a spare flop
+that is not on a scan chain, so a pattern generator sees it as unknown
+after a shift, and a capture that needs the count's enable low does not
+test it.
+
 
 Partition schedule
 ==================
@@ -770,6 +803,14 @@ test=gated             The ``gated`` count with no, some and all records
                        together, QUALITY, GRID and START written during a
                        frame, two empty frames under back-pressure, and a
                        reset in mid-frame
+test=unknown_writes    Writes to unknown addresses in one-beat and many-beat
+                       configuration packets among known ones, every known
+                       address, every address one bit from a known one,
+                       stray beats and unmatched headers in the cycle of an
+                       unknown write's count and the next, runs of drops
+                       behind it, tiles cut by a first beat, saturation under
+                       unknown writes, and rst_n in mid-packet and while a
+                       count waits
 =====================  ==========================================================
 
 The partition has a bench of its own (``ste_partition_tb``), which is the
@@ -815,9 +856,10 @@ The partition's sign-off also runs the top-level bench, with the partition
 where it stands, as an extra bench. A release counts the partition's own
 bench alone.
 
-The eleven runs of the top-level bench take about 32 seconds together in
-the RTL simulation that the sign-off uses, and the partition bench's eight
-about 2 seconds. The run test=wrap is left out of the sign-off, because it
+The twelve runs of the top-level bench take 30 to 42 seconds together in
+the RTL simulation that the sign-off uses, as the machine's load varies
+(release 2.1's sign-off runs), and the partition bench's eight about 2
+seconds. The run test=wrap is left out of the sign-off, because it
 takes 1,119,618 cycles (65,539 frames, about 17 cycles an empty frame).
 ``make bench-wrap`` builds the top's bench and runs it, in about a
 minute. As in every run, each
