diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -207,7 +207,9 @@
 Bits     Field         Meaning
 =======  ============  ==============================================
 63:62    kind          1
-61:48    \-            0
+61:59    \-            0
+58:48    gated         Displacement records of this frame whose
+                       gated quality ``qe`` is 0
 47:32    frame         Frame number, 0 for the first frame after
                        ``rst_n``, modulo 2^16
 31:16    dropped       Drop count
@@ -307,7 +309,9 @@
                    once: no request, no record, ``s_axis_tready`` low, registers
                    and drop count 0, previous-valid clear, no packet open. The
                    I/Q path runs on undisturbed. A frame in progress is lost,
-                   and its partial results are not sent.
+                   and its partial results are not sent. Records that wait in
+                   the output FIFO or the output register are lost too, a
+                   finished frame's status record included.
 iq_rst_n alone     Both I/Q stages are cleared and ``iq_out_data`` is 0 until
                    new data has passed. The core runs on undisturbed.
 Both               Each domain as above.
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -207,6 +207,16 @@
 held START begin the next frame, so no record of the next frame can overtake
 the status record.
 
+The status record also tells the strain block how much of the frame it can
+trust. Its field ``gated`` counts the frame's displacement records whose
+gated quality ``qe`` is 0, from 0 to 1,024 (0 in an empty frame). The count
+is cleared at every frame start and by ``rst_n``, so a frame cut by a reset
+is never counted into the next one. A held START lets the next frame begin
+while this frame's status record still waits in the output FIFO, so each
+FIFO entry keeps the count that was current when it was written, beside its
+record, and the status record leaves with its own frame's count. Two empty
+frames in a row under back-pressure therefore each report 0.
+
 A grid with no point (``C = 0`` or ``R = 0``) gives an empty frame: the
 partitions own no point, and only the status record is sent. Values of GRID
 above 32 act as 32, and the previous-valid rule compares these effective
@@ -593,7 +603,9 @@
 The reference model (``model/``) implements this specification bit for bit
 at the level of frames, points and records. The self-checking top-level
 bench (``tb/``) acts as the host, the tile source and the strain block, and
-compares every record and status beat with the model. Its runs:
+compares every record and status beat with the model, the status
+record's ``gated`` field included, which it also checks against its own
+tally of the frame's records with quality 0. Its runs:
 
 =====================  ==========================================================
 Run                    Purpose
@@ -617,7 +629,14 @@
 test=patterns          Flat and saturated tiles, whole-sample shifts, peaks on
                        every border, faint speckle, a textured row, and a
                        match at a point's last lag beside a noisy interior one
-test=full              The full grid of 1,024 points
+test=full              The full grid of 1,024 points, then a second frame
+                       after a held START, with QUALITY raised during the
+                       first, in which all 1,024 records are gated
+test=gated             The ``gated`` count with no, some and all records
+                       gated, two status records waiting in the FIFO
+                       together, QUALITY, GRID and START written during a
+                       frame, two empty frames under back-pressure, and a
+                       reset in mid-frame
 =====================  ==========================================================
 
 The partition has a bench of its own (``ste_partition_tb``), which is the
