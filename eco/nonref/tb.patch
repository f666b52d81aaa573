diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,9 +11,12 @@
 The quantizer keeps an assumed slice start, writes it into bits 31:16 of every
 header record, sets ``pic_end`` (bit 74) in the record of the last macroblock
 of a picture, and picks the version of an intra macroblock by the
-availability of A, B, C and D under that start. It takes notices and
-re-requests with a random ``q_redo_ready``, and after a re-request it resends
-from ``q_redo_mb`` once ``redo_latency`` cycles have passed. A notice that
+availability of A, B, C and D under that start. Bit 75 (``non_ref``) of
+every record without ``pic_start`` is sent as the opposite of the picture's
+own value, since the block must read it from the picture start alone. The
+quantizer takes notices and re-requests with a random ``q_redo_ready``, and
+after a re-request it resends from ``q_redo_mb`` once ``redo_latency``
+cycles have passed. A notice that
 belongs to a picture it has already finished sending leaves the assumed start
 alone. In a picture with ``hold`` 1 it holds ``q_redo_ready`` at 0 until it
 has offered the next picture's first record for 16 cycles while the notice or
@@ -66,9 +69,10 @@
        ``idr_pic_id`` 255
    * - mtu_edges
      - ``+test=mtu_edges``
-     - mtu_edges
+     - mtu_edges, then nonref
      - a slice that ends exactly at the MTU, a close inside a long skip run,
-       an oversize macroblock
+       an oversize macroblock; then the non-reference pictures (see
+       Non-reference P pictures)
    * - stale
      - ``+test=stale``
      - stale
@@ -104,9 +108,9 @@
      - syntax
      - reset values, clamps, read-only and unmapped addresses,
        back-to-back accesses, an ``APPLY`` during a load, write-one-to-clear
-       of ``STATUS``, ``format_err`` from a block beat where a record is due
-       and from a record where a block is due, then the write-one-to-clear
-       sweep
+       of ``STATUS``, ``format_err`` from a block beat where a record is due,
+       from a record where a block is due and from a record with
+       ``mb_kind`` 7, then the write-one-to-clear sweep
    * - boundary
      - ``+test=boundary``
      - boundary
@@ -117,9 +121,14 @@
      - ``+test=status_clear``
      - syntax
      - the write-one-to-clear sweep alone, after the case settings
-
-The sign-off runs every run but ``status_clear``. It takes at most twelve,
-and ``regs`` ends with the same sweep.
+   * - nonref
+     - ``+test=nonref``
+     - nonref
+     - the non-reference pictures alone
+
+The sign-off runs every run but ``status_clear`` and ``nonref``. It takes at
+most twelve, ``regs`` ends with the same sweep, and ``mtu_edges`` holds the
+pictures of ``nonref``.
 
 The cases of the protocol check are pictures of ``boundary``, all 2 x 2 at an
 MTU of 512, with no idle quantizer cycles and notices and re-requests taken
@@ -197,6 +206,10 @@
    * - ``+case=NAME``
      - as in the table above
      - folder under ``tests/cases/``
+   * - ``+then=NAME``
+     - ``nonref`` in ``mtu_edges``, else none
+     - folder whose pictures follow those of the case, with their own sizes,
+       MTUs and counts
    * - ``+cases=DIR``
      - ``tests/cases``
      - root of the case folders
@@ -224,6 +237,14 @@
 
 Besides the comparisons, the bench asserts that:
 
+* every NAL unit has the header byte that its picture's fields call for:
+  0x65 with ``idr``, 0x01 with ``p_picture`` and ``non_ref`` without
+  ``idr``, and 0x61 otherwise,
+* every slice header, parsed by the Recommendation's clause 7.3.3 for the
+  unit's own header byte, holds first_mb_in_slice, slice_type,
+  pic_parameter_set_id, frame_num, idr_pic_id, pic_order_cnt_lsb, the two
+  flags of a P slice, dec_ref_pic_marking and slice_qp_delta as the records
+  give them, and is exactly as long as these fields,
 * no NAL unit is longer than the MTU in force, unless its slice holds a
   single macroblock,
 * ``m_axis_`` and ``q_redo_`` hold valid and their fields until the transfer,
@@ -247,8 +268,9 @@
 
 In ``regs`` the pictures after the second are coded with an MTU of 1,000
 bytes set by an ``APPLY`` during the load of picture 1. Their output is not
-compared with ``nal.hex``, only held to the new MTU, and an intra macroblock
-that needs a pattern the case does not hold is sent with its first version.
+compared with ``nal.hex``, only held to the new MTU and to one of the three
+header bytes, and an intra macroblock that needs a pattern the case does not
+hold is sent with its first version.
 
 Test mode
 ---------
@@ -348,6 +370,243 @@
 
   BENCH FAIL STATUS 000 after an event and a write-one-to-clear of bits 100 at one edge (test status_clear, case syntax, cycle 10177)
 
+Non-reference P pictures
+------------------------
+
+Release 1.1 adds the picture field ``non_ref`` (record bit 75), as
+*Non-reference P pictures* describes it. In a P picture that is not IDR,
+every NAL unit then has the header byte 0x01 and every slice header leaves
+out dec_ref_pic_marking, which clause 7.3.3 of the Recommendation writes
+only when nal_ref_idc is not 0. In an IDR or an I picture, and in a record
+without ``pic_start``, the bit is ignored.
+
+The bench checks the field in three ways. Every unit is compared with the
+``nal.hex`` and ``redo.hex`` of the case, which the reference model with the
+release 1.1 change writes, so the slice decisions and the slice data must
+follow the shorter header. The header byte and the slice header of every
+unit are checked against the records without the model (see Checks), in
+every run. The quantizer inverts bit 75 in every record without
+``pic_start``, resent records included, also in every run.
+
+The case ``nonref`` holds fifteen pictures of 8 x 6 macroblocks in two
+streams, at an MTU of 512 unless stated below. Nine of them are
+non-reference P pictures. In picture 1
+the projected size P(n) of macroblock 6 equals the MTU, so the macroblock
+commits, while a reference coding of the same macroblocks, one header bit
+longer, closes the slice before it. The model's case generator searches for
+that content and fails without it. The I picture 5 and the IDR picture 7 set
+``non_ref`` and must be coded as reference pictures. Pictures 11 to 14
+hold the other edges of the slice-size rule with the shorter header, each
+at macroblock 6 of its first slice:
+
+.. list-table::
+   :header-rows: 1
+
+   * - picture
+     - kind
+     - MTU
+     - B
+     - W
+     - P(6)
+     - decision
+   * - 11
+     - non-reference P
+     - 513
+     - 4,071
+     - 63
+     - 513
+     - commits (a reference coding closes)
+   * - 12
+     - non-reference P
+     - 513
+     - 4,072
+     - 63
+     - 514
+     - closes
+   * - 13
+     - reference P
+     - 515
+     - 4,096
+     - 64
+     - 515
+     - commits
+   * - 14
+     - non-reference P, the macroblocks of 13
+     - 515
+     - 4,095
+     - 63
+     - 517
+     - closes
+
+In picture 14 the bit less leaves the slice one word short, so the bound
+on the bytes after word W grows and the slice closes where the reference
+coding of picture 13 commits. The generator checks each row and searches
+the content of macroblock 6 when one fails. A run whose pictures
+set ``non_ref`` fails at its end unless it has compared:
+
+* a unit with the header byte 0x01,
+* in one non-reference picture, a unit opened by a notice (the macroblock
+  re-coded) and one opened by a re-request (the macroblock resent),
+* a record without ``pic_start`` taken in a non-reference picture,
+* units of an IDR picture and of an I picture with ``non_ref`` set.
+
+The sign-off takes at most twelve runs and has twelve, so no run is added
+and none is replaced. The pictures of ``nonref`` follow those of
+``mtu_edges`` in that run, which covers the same rule at the same MTU. The
+second case keeps its own picture sizes and MTUs, which the host writes at
+the picture start as in ``boundary``, and its counts add to those of the
+first. Redo latency, idle cycles, ready stalls and seed stay those of
+``mtu_edges``. The ``workload`` run is unchanged, and so is its
+``FIGURE mb_window_cycles``. The run ``nonref`` codes the pictures of
+``nonref`` alone, and the sign-off leaves it out.
+
+With commit e09c01c, ``make nonref-bench`` applied the patches to a copy
+of the sources, wrote the case ``nonref`` with the patched model and ran
+all fourteen runs in the simulator on the patched RTL. Every run passed,
+and ``workload`` printed ``FIGURE mb_window_cycles 29989``, as in release
+1.0.1. Built in Verilator (``--binary --timing``) from the same copy, the
+twelve runs of the sign-off passed with ``+period_ns=1.021`` and took
+14.8 s together, against 14.2 s for the released bench on the released
+RTL. ``mtu_edges`` took 1.8 s, against 0.5 s before. The two runs with
+non-reference pictures reached:
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - units compared
+     - header byte 0x01, 0x61, 0x65
+     - non-reference pictures with units after a notice and after a
+       re-request
+     - units of IDR and I pictures with ``non_ref``
+     - records without ``pic_start`` in non-reference pictures
+   * - ``nonref``
+     - 158
+     - 82, 43, 33
+     - 6 and 6
+     - 17 and 15
+     - 389
+   * - ``mtu_edges``
+     - 209
+     - 82, 83, 44
+     - 6 and 6
+     - 17 and 15
+     - 389
+
+The other runs checked their slice headers as well (21 units in
+``syntax``, 251 in ``core_reset``, and in ``regs`` the 6 units of the two
+pictures that are compared). On the released RTL, the patched bench passed
+the other eleven runs of the sign-off and ``status_clear`` in the
+simulator.
+
+The checks were seen to fail on the released RTL and on copies of the
+patched RTL, each with one change made by hand, in the simulator with the
+bench of e09c01c. Each run stopped with ``BENCH FAIL`` and the line below.
+``make nonref-bench-bad`` gives the first row.
+
+.. list-table::
+   :header-rows: 1
+
+   * - design
+     - run
+     - first failing line
+   * - released RTL
+     - ``nonref``
+     - ``q_redo mismatch (redo.hex line 16, picture 1): expected 1 0 0007
+       0007, got 0 0 0006 0006`` (cycle 7010)
+   * - released RTL
+     - ``mtu_edges``
+     - ``q_redo mismatch (redo.hex line 63, picture 5): expected 1 0 0007
+       0007, got 0 0 0006 0006`` (cycle 32215)
+   * - NAL writer with 0x61 in place of 0x01
+     - ``nonref``
+     - ``NAL header byte 61 in picture 1 (idr 0, p_picture 1, non_ref 1),
+       expected 01`` (cycle 7129)
+   * - slice header with a flag after pic_order_cnt_lsb set in
+       non-reference pictures
+     - ``nonref``
+     - ``slice header of picture 1 at macroblock 0, header byte 01, P slice
+       flags 2, expected 0`` (cycle 7129)
+   * - ``non_ref`` loaded in I pictures as well
+     - ``nonref``
+     - ``NAL header byte 65 in picture 5 (idr 0, p_picture 0, non_ref 1),
+       expected 61`` (cycle 26832)
+   * - ``non_ref`` loaded from every record
+     - ``nonref``
+     - ``NAL header byte 61 in picture 1 (idr 0, p_picture 1, non_ref 1),
+       expected 01`` (cycle 7504)
+   * - ``non_ref`` loaded from every record
+     - ``mtu_edges``
+     - ``NAL header byte 01 in picture 1 (idr 0, p_picture 1, non_ref 0),
+       expected 61`` (cycle 9646)
+   * - patched RTL, with ``non_ref`` cleared in the records of pictures 5
+       and 7 of the case
+     - ``nonref``
+     - ``non-reference: non_ref set in 0 IDR units and 0 I units, the case
+       needs both`` (cycle 62698)
+
+The released RTL closes the first slice of picture 1 before macroblock 6,
+as the reference coding of that content does, so the slice-size rule with
+the shorter header is the first check it meets. In ``mtu_edges`` the
+pictures of ``nonref`` are numbered from 4. Built in Verilator, the patched
+bench stops the released RTL at the same two lines. A copy that loads
+``non_ref`` in IDR pictures as well passed ``nonref``, since it still wrote
+0x65 and both marking flags there, and no port showed the change.
+
+The ``regs`` run also sends a record with ``mb_kind`` 7, once while the
+ingress waits for a picture start after a core reset and once after the
+first record of a picture. The first must leave ``STATUS`` at 0. The
+second must set ``STATUS.format_err`` and leave ``MB_COUNT`` as it was,
+a block beat after it must set ``format_err`` again, and the next record
+must be counted. A core reset then ends the undefined stream.
+
+With commit 4567e01, ``make nonref-bench`` ran all fourteen runs in the
+simulator and every run passed. ``nonref`` compared 216 units (127 with
+0x01, 56 with 0x61, 33 with 0x65) and ``mtu_edges`` 267, and ``workload``
+printed ``FIGURE mb_window_cycles 29989``. Built in Verilator by the
+sign-off, the twelve runs took 17.3 s one after another, ``mtu_edges``
+2.8 s and ``workload`` 3.2 s for 136,288 cycles. These runs failed as they
+must, each at its own check:
+
+.. list-table::
+   :header-rows: 1
+
+   * - design
+     - run
+     - first failing line
+   * - packer that reads the MTU without bit 0
+     - ``nonref``
+     - ``q_redo mismatch (redo.hex line 148, picture 11): expected 1 1 0007
+       0007, got 0 1 0006 0006`` (cycle 60103)
+   * - packer that commits at P(n) = MTU + 1
+     - ``nonref``
+     - ``q_redo mismatch (redo.hex line 162, picture 12): expected 0 1 0006
+       0006, got 1 1 0007 0007`` (cycle 65564)
+   * - packer that takes an empty accumulator for a full word
+     - ``nonref``
+     - ``q_redo mismatch (redo.hex line 177, picture 13): expected 1 1 0007
+       0007, got 0 1 0006 0006`` (cycle 70847)
+   * - ingress that takes a record with ``mb_kind`` 7 as any other
+     - ``regs``
+     - ``STATUS after a record with mb_kind 7: register 0010 expected
+       00000004, got 00000000`` (cycle 35611)
+
+``make nonref-bench-edges-bad`` and ``make nonref-bench-kind7-bad`` make
+these copies from the patched RTL and pass only on these failures. A slice
+size rule that counts the long header in non-reference pictures fails
+first at picture 1, as in ``nonref-bench-bad``.
+
+Some cases are left out. The slice data of a non-reference picture is
+compared with the model's coding and not with a reference coding of the
+same picture by the block. Alternating pictures at a waiting picture start
+(case 4) are covered only as far as the pictures of ``nonref`` alternate.
+Units at macroblock 65,535 (case 8) are not run in a whole picture, which
+would hold 65,536 macroblocks. At the 43,000 cycles per second that the
+Verilator build reached in ``workload``, its roughly 16 million cycles
+would take about six minutes, against 17 s for the twelve runs today, and
+the model, which wrote the 720 macroblocks of ``nonref`` in 18.5 s, would
+need about half an hour to write the case.
+
 Limits
 ------
 
diff -ruN a/tb/babbler_vlc_tb.sv b/tb/babbler_vlc_tb.sv
--- a/tb/babbler_vlc_tb.sv
+++ b/tb/babbler_vlc_tb.sv
@@ -92,6 +92,7 @@
   // run options
   string test_name = "";
   string case_name = "";
+  string then_name = "";
   string cases_dir = "tests/cases";
   real period_ns = 1.021;
   int repeat_count = 1;
@@ -118,6 +119,9 @@
   int late_min = -1;
   int mtu_register = 0;
 
+  // pictures of a second case start here
+  int then_base = -1;
+
   // per picture: size, MTU, APPLY during the load of the picture before, q_redo_ready held
   int pic_width[];
   int pic_height[];
@@ -134,6 +138,7 @@
   int version_of[longint];
   int first_version_of[longint];
   int picture_stream[$];
+  logic [255:0] picture_record[];
 
   // expected AXI4-Stream beats
   int nal_picture[$];
@@ -143,6 +148,7 @@
   logic [63:0] nal_data[$];
   int nal_unit_bytes[$];
   bit nal_unit_single[$];
+  int nal_unit_first[$];
   int nal_first[$];
   int nal_count[$];
   int nal_units[$];
@@ -252,16 +258,16 @@
   endfunction
 
   // case files
-  function automatic string case_file(string name);
-    return $sformatf("%s/%s/%s", cases_dir, case_name, name);
+  function automatic string case_file(string folder, string name);
+    return $sformatf("%s/%s/%s", cases_dir, folder, name);
   endfunction
 
   task automatic read_config();
     int fd;
     string key;
     int value;
-    fd = $fopen(case_file("config.txt"), "r");
-    if (fd == 0) fail($sformatf("cannot open %s", case_file("config.txt")));
+    fd = $fopen(case_file(case_name, "config.txt"), "r");
+    if (fd == 0) fail($sformatf("cannot open %s", case_file(case_name, "config.txt")));
     while ($fscanf(fd, "%s %d", key, value) == 2) begin
       case (key)
         "width": width = value;
@@ -291,6 +297,52 @@
     $fclose(fd);
     if (width < 1 || width > 256 || height < 1 || height > 256 || pictures < 1)
       fail("config.txt lacks a valid width, height or pictures");
+  endtask
+
+  // A case that follows the first adds its pictures with their own sizes and MTUs, and its counts. The run
+  // settings of the first case hold for all pictures.
+  task automatic append_config(input string folder);
+    int fd;
+    string key;
+    int value;
+    int entries[string];
+    string needed[5] = '{"width", "height", "mtu", "pictures", "mbs"};
+    string counted[4] = '{"slices", "closes", "rerequests", "oversize"};
+    string names[3] = '{"width", "height", "mtu"};
+    int base = pictures;
+    then_base = base;
+    fd = $fopen(case_file(folder, "config.txt"), "r");
+    if (fd == 0) fail($sformatf("cannot open %s", case_file(folder, "config.txt")));
+    while ($fscanf(fd, "%s %d", key, value) == 2) entries[key] = value;
+    $fclose(fd);
+    foreach (needed[i])
+      if (!entries.exists(needed[i])) fail($sformatf("%s lacks %s", case_file(folder, "config.txt"), needed[i]));
+    if (entries["pictures"] < 1) fail($sformatf("%s lacks a valid pictures", case_file(folder, "config.txt")));
+    pictures += entries["pictures"];
+    mbs += entries["mbs"];
+    foreach (counted[i]) begin
+      value = entries.exists(counted[i]) ? entries[counted[i]] : -1;
+      case (counted[i])
+        "slices": slices = slices < 0 || value < 0 ? -1 : slices + value;
+        "closes": closes = closes < 0 || value < 0 ? -1 : closes + value;
+        "rerequests": rerequests = rerequests < 0 || value < 0 ? -1 : rerequests + value;
+        default: oversize = oversize < 0 || value < 0 ? -1 : oversize + value;
+      endcase
+    end
+    level_err = level_err < 0 || !entries.exists("level_err") ? -1 : int'(level_err != 0 || entries["level_err"] != 0);
+    foreach (entries[key])
+      if (setting_name(key) != "") begin
+        if (setting_picture(key) >= entries["pictures"]) fail($sformatf("%s/config.txt key %s beyond the pictures", folder, key));
+        given_setting[$sformatf("%s.%0d", setting_name(key), base + setting_picture(key))] = entries[key];
+      end
+    for (int p = base; p < pictures; p++)
+      foreach (names[i])
+        if (!given_setting.exists($sformatf("%s.%0d", names[i], p))) given_setting[$sformatf("%s.%0d", names[i], p)] = entries[names[i]];
+    $display("note: case %s adds pictures %0d to %0d", folder, base, pictures - 1);
+  endtask
+
+  task automatic size_pictures();
+    picture_record = new[pictures];
     pic_width = new[pictures];
     pic_height = new[pictures];
     pic_mtu = new[pictures];
@@ -334,7 +386,7 @@
     return given_setting.exists(key) ? given_setting[key] : fallback;
   endfunction
 
-  task automatic read_beats();
+  task automatic read_beats(input string folder, input int base, input int upto);
     int fd;
     int count;
     logic [15:0] picture;
@@ -344,19 +396,23 @@
     logic [255:0] data;
     int current;
     longint key;
-    fd = $fopen(case_file("beats.hex"), "r");
-    if (fd == 0) fail($sformatf("cannot open %s", case_file("beats.hex")));
+    fd = $fopen(case_file(folder, "beats.hex"), "r");
+    if (fd == 0) fail($sformatf("cannot open %s", case_file(folder, "beats.hex")));
     current = -1;
-    repeat (pictures) picture_stream.push_back(-1);
+    while (picture_stream.size() < pictures) picture_stream.push_back(-1);
     forever begin
       count = $fscanf(fd, "%h %h %h %h %h", picture, mb, pattern, header, data);
       if (count != 5) break;
+      picture += base;
       if (header) begin
         key = version_key(picture, mb, pattern);
         if (version_of.exists(key)) fail($sformatf("beats.hex repeats version %h %h %h", picture, mb, pattern));
         if (data[15:0] != mb) fail($sformatf("beats.hex record of %h %h holds mb_addr %h", picture, mb, data[15:0]));
-        if (picture >= pictures) fail($sformatf("beats.hex picture %h beyond the case", picture));
-        if (data[35]) picture_stream[picture] = int'(data[55:52]);
+        if (picture >= upto) fail($sformatf("beats.hex picture %h beyond the case", picture - base));
+        if (data[35]) begin
+          picture_stream[picture] = int'(data[55:52]);
+          picture_record[picture] = data;
+        end
         version_of[key] = version_first.size();
         if (!first_version_of.exists(macroblock_key(picture, mb))) first_version_of[macroblock_key(picture, mb)] = version_first.size();
         version_first.push_back(beat_data.size());
@@ -372,7 +428,7 @@
     $fclose(fd);
   endtask
 
-  task automatic read_nal();
+  task automatic read_nal(input string folder, input int base, input int upto);
     int fd;
     int count;
     logic [15:0] picture;
@@ -382,9 +438,9 @@
     logic [63:0] data;
     int unit_start;
     int bytes;
-    fd = $fopen(case_file("nal.hex"), "r");
-    if (fd == 0) fail($sformatf("cannot open %s", case_file("nal.hex")));
-    repeat (pictures) begin
+    fd = $fopen(case_file(folder, "nal.hex"), "r");
+    if (fd == 0) fail($sformatf("cannot open %s", case_file(folder, "nal.hex")));
+    while (nal_first.size() < upto) begin
       nal_first.push_back(-1);
       nal_count.push_back(0);
       nal_units.push_back(0);
@@ -394,7 +450,8 @@
     forever begin
       count = $fscanf(fd, "%h %h %h %h %h", picture, dest, last, keep, data);
       if (count != 5) break;
-      if (picture >= pictures) fail($sformatf("nal.hex picture %h beyond the case", picture));
+      picture += base;
+      if (picture >= upto) fail($sformatf("nal.hex picture %h beyond the case", picture - base));
       if (nal_picture.size() > 0 && picture < nal_picture[$]) fail("nal.hex pictures out of order");
       if (nal_first[picture] < 0) nal_first[picture] = nal_picture.size();
       nal_count[picture]++;
@@ -405,6 +462,7 @@
       nal_data.push_back(data);
       nal_unit_bytes.push_back(0);
       nal_unit_single.push_back(1'b0);
+      nal_unit_first.push_back(0);
       bytes += popcount8(keep);
       if (last) begin
         for (int i = unit_start; i < nal_picture.size(); i++) nal_unit_bytes[i] = bytes;
@@ -415,21 +473,19 @@
     end
     $fclose(fd);
     if (unit_start != nal_picture.size()) fail("nal.hex ends inside a NAL unit");
-    for (int p = 0; p < pictures; p++)
+    for (int p = base; p < upto; p++)
       if (nal_units[p] == 0) fail($sformatf("nal.hex has no NAL unit of picture %0d", p));
   endtask
 
-  task automatic read_redo();
+  task automatic read_redo(input string folder);
     int fd;
     int count;
     logic replay;
     logic [3:0] stream;
     logic [15:0] slice;
     logic [15:0] mb;
-    int lines;
-    int left;
-    fd = $fopen(case_file("redo.hex"), "r");
-    if (fd == 0) fail($sformatf("cannot open %s", case_file("redo.hex")));
+    fd = $fopen(case_file(folder, "redo.hex"), "r");
+    if (fd == 0) fail($sformatf("cannot open %s", case_file(folder, "redo.hex")));
     forever begin
       count = $fscanf(fd, "%h %h %h %h", replay, stream, slice, mb);
       if (count != 4) break;
@@ -439,6 +495,11 @@
       redo_mb.push_back(mb);
     end
     $fclose(fd);
+  endtask
+
+  task automatic index_redo();
+    int lines;
+    int left;
 
     // every NAL unit but the first of a picture begins with one notice or re-request
     lines = 0;
@@ -468,6 +529,7 @@
       for (int l = nal_first[p]; l < nal_first[p] + nal_count[p]; l++) begin
         next = unit + 1 < nal_units[p] ? redo_slice[redo_first[p] + unit] : mbs_of(p);
         nal_unit_single[l] = next - first == 1;
+        nal_unit_first[l] = first;
         if (nal_last[l]) begin
           unit++;
           first = next;
@@ -529,6 +591,7 @@
   int pause_index = -1;
   bit at_gate = 1'b0;
   bit raw_beat = 1'b0;
+  bit kind7_checked = 1'b0;
   bit rewind_at_reset = 1'b0;
   bit raw_sent = 1'b0;
   bit raw_header[$];
@@ -589,6 +652,27 @@
   longint beats_out = 0;
   int free_mtu = 0;
 
+  // slice header of the unit in progress, emulation-prevention bytes removed
+  localparam int HEAD_BYTES = 40;
+  logic [7:0] unit_header = 8'h00;
+  int unit_picture = 0;
+  int unit_first_mb = 0;
+  logic [7:0] head_rbsp[$];
+  int head_zeros = 0;
+  bit head_skip = 1'b0;
+  bit head_done = 1'b1;
+  int head_position = 0;
+  bit head_short = 1'b0;
+  int headers_checked = 0;
+
+  // what the non-reference checks reached
+  int units_with_byte[int];
+  int nonref_notices[int];
+  int nonref_rerequests[int];
+  int nonref_records = 0;
+  int ignored_idr_units = 0;
+  int ignored_i_units = 0;
+
   function automatic bit all_sent();
     return send_index >= schedule.size();
   endfunction
@@ -642,6 +726,7 @@
     history_slice.push_back(offer_slice);
     history_intra.push_back(offer_intra);
     headers_taken++;
+    if (!offer_pic_start && non_reference(picture_at(offer_index))) nonref_records++;
     if (history_mb.size() > HISTORY) begin
       void'(history_index.pop_front());
       void'(history_mb.pop_front());
@@ -713,6 +798,8 @@
       offer_slice = assumed_start;
       offer_intra = data[34:32] <= 3'd1;
       offer_pic_start = data[35];
+      // non_ref is read only with pic_start, so every other record carries the opposite of the picture's
+      if (!data[35]) data[75] = !picture_record[picture_at(send_index)][75];
     end
     q_valid <= 1'b1;
     q_header <= beat_header[beat];
@@ -907,6 +994,154 @@
     return hold_cycles <= 5000;
   endfunction
 
+  // NAL header byte that the fields of a picture call for; non_ref acts only in a P picture that is not IDR
+  function automatic logic [7:0] header_byte_of(int picture);
+    if (picture_record[picture][72]) return 8'h65;
+    if (picture_record[picture][73] && picture_record[picture][75]) return 8'h01;
+    return 8'h61;
+  endfunction
+
+  function automatic bit non_reference(int picture);
+    return header_byte_of(picture) == 8'h01;
+  endfunction
+
+  function automatic int qp_of(int picture, int mb);
+    return int'(beat_data[version_first[first_version_of[macroblock_key(picture, mb)]]][41:36]);
+  endfunction
+
+  task automatic collect_head();
+    logic [7:0] value;
+    for (int i = 0; i < 8; i++) begin
+      value = m_axis_tdata[8*i +: 8];
+      if (!m_axis_tkeep[i] || head_rbsp.size() >= HEAD_BYTES) continue;
+      if (head_skip) begin
+        head_skip = 1'b0;
+        continue;
+      end
+      if (head_zeros >= 2 && value == 8'h03) begin
+        head_zeros = 0;
+        continue;
+      end
+      head_rbsp.push_back(value);
+      head_zeros = value == 8'h00 ? head_zeros + 1 : 0;
+    end
+  endtask
+
+  function automatic int head_bits(int count);
+    int value = 0;
+    for (int i = 0; i < count; i++) begin
+      if (head_position >= 8 * head_rbsp.size()) head_short = 1'b1;
+      else value = value << 1 | int'(head_rbsp[head_position / 8][7 - head_position % 8]);
+      head_position++;
+    end
+    return value;
+  endfunction
+
+  function automatic int head_ue();
+    int zeros = 0;
+    while (head_bits(1) == 0 && !head_short && zeros < 24) zeros++;
+    if (zeros >= 24) return -1;
+    return (1 << zeros) - 1 + head_bits(zeros);
+  endfunction
+
+  function automatic int head_se();
+    int code = head_ue();
+    if (code < 0) return 1000;
+    return code[0] ? (code + 1) / 2 : -(code / 2);
+  endfunction
+
+  function automatic int ue_bits(int value);
+    int zeros = 0;
+    while ((value + 1) >> (zeros + 1) != 0) zeros++;
+    return 2 * zeros + 1;
+  endfunction
+
+  // The slice header is parsed by clause 7.3.3 for the unit's own header byte, so dec_ref_pic_marking is
+  // read only when nal_ref_idc is not 0, and every field is compared with the picture's records. A marking
+  // bit too many or too few shifts slice_qp_delta and the header length.
+  task automatic check_slice_header(input bit last);
+    logic [255:0] record = picture_record[unit_picture];
+    bit idr_unit = unit_header[4:0] == 5'd5;
+    bit reference = unit_header[6:5] != 2'd0;
+    int qp_delta = qp_of(unit_picture, unit_first_mb) - 26;
+    int got[10];
+    int want[10];
+    string names[10] = '{"first_mb_in_slice", "slice_type", "pic_parameter_set_id", "frame_num", "idr_pic_id",
+                         "pic_order_cnt_lsb", "P slice flags", "dec_ref_pic_marking", "slice_qp_delta", "header bits"};
+    string wrong = "";
+    head_position = 0;
+    head_short = 1'b0;
+    got[0] = head_ue();
+    got[1] = head_ue();
+    got[2] = head_ue();
+    got[3] = head_bits(8);
+    got[4] = idr_unit ? head_ue() : -1;
+    got[5] = head_bits(8);
+    got[6] = got[1] == 5 ? head_bits(2) : -1;
+    got[7] = reference ? head_bits(idr_unit ? 2 : 1) : -1;
+    got[8] = head_se();
+    got[9] = head_position;
+    if (head_short) begin
+      if (last || head_rbsp.size() >= HEAD_BYTES)
+        fail($sformatf("NAL unit of picture %0d at macroblock %0d ends inside its slice header", unit_picture, unit_first_mb));
+      return;
+    end
+    head_done = 1'b1;
+    headers_checked++;
+
+    want[0] = unit_first_mb;
+    want[1] = record[73] ? 5 : 7;
+    want[2] = 0;
+    want[3] = int'(record[63:56]);
+    want[4] = record[72] ? int'(record[87:80]) : -1;
+    want[5] = int'(record[71:64]);
+    want[6] = record[73] ? 0 : -1;
+    want[7] = header_byte_of(unit_picture) == 8'h01 ? -1 : 0;
+    want[8] = qp_delta;
+    want[9] = ue_bits(want[0]) + ue_bits(want[1]) + 1 + 8 + (record[72] ? ue_bits(want[4]) : 0) + 8 + (record[73] ? 2 : 0)
+              + (record[72] ? 2 : want[7] == 0 ? 1 : 0) + ue_bits(qp_delta > 0 ? 2 * qp_delta - 1 : -2 * qp_delta);
+    foreach (want[i])
+      if (got[i] != want[i]) wrong = {wrong, $sformatf(", %s %0d, expected %0d", names[i], got[i], want[i])};
+    if (wrong != "")
+      fail($sformatf("slice header of picture %0d at macroblock %0d, header byte %h%s", unit_picture, unit_first_mb,
+                     unit_header, wrong));
+  endtask
+
+  // a unit compared in full, and in a non-reference picture whether a notice or a re-request opened it
+  function automatic void note_unit();
+    logic [255:0] record = picture_record[unit_picture];
+    units_with_byte[unit_header] = units_with_byte.exists(unit_header) ? units_with_byte[unit_header] + 1 : 1;
+    if (unit_header == 8'h01)
+      for (int e = redo_first[unit_picture]; e < redo_first[unit_picture] + redo_count[unit_picture]; e++)
+        if (redo_slice[e] == unit_first_mb) begin
+          if (redo_replay[e]) nonref_rerequests[expect_index] = nonref_rerequests.exists(expect_index) ? nonref_rerequests[expect_index] + 1 : 1;
+          else nonref_notices[expect_index] = nonref_notices.exists(expect_index) ? nonref_notices[expect_index] + 1 : 1;
+        end
+    if (record[75] && record[72]) ignored_idr_units++;
+    if (record[75] && !record[72] && !record[73]) ignored_i_units++;
+  endfunction
+
+  // runs whose pictures set non_ref must reach units after a notice and after a re-request in one
+  // non-reference picture, and non_ref in an IDR and in an I picture
+  task automatic check_nonref_reached();
+    int both = -1;
+    bit flagged = 1'b0;
+    foreach (schedule[i]) flagged |= picture_record[schedule[i]][75];
+    if (!flagged) return;
+    foreach (nonref_notices[i])
+      if (both < 0 && nonref_rerequests.exists(i)) both = i;
+    $display("stats: non-reference: %0d units with header byte 01, %0d with 61, %0d with 65, %0d records without pic_start",
+             units_with_byte.exists(8'h01) ? units_with_byte[8'h01] : 0, units_with_byte.exists(8'h61) ? units_with_byte[8'h61] : 0,
+             units_with_byte.exists(8'h65) ? units_with_byte[8'h65] : 0, nonref_records);
+    $display("stats: non-reference: units after a notice in %0d pictures, after a re-request in %0d, both in schedule picture %0d; non_ref ignored in %0d IDR and %0d I units",
+             nonref_notices.num(), nonref_rerequests.num(), both, ignored_idr_units, ignored_i_units);
+    if (!units_with_byte.exists(8'h01)) fail("non-reference: no NAL unit with header byte 01");
+    if (both < 0) fail("non-reference: no picture with units after both a notice and a re-request");
+    if (nonref_records == 0) fail("non-reference: no record without pic_start taken in a non-reference picture");
+    if (ignored_idr_units == 0 || ignored_i_units == 0)
+      fail($sformatf("non-reference: non_ref set in %0d IDR units and %0d I units, the case needs both", ignored_idr_units, ignored_i_units));
+  endtask
+
   // AXI4-Stream sink
   task automatic take_beat();
     int line;
@@ -929,11 +1164,29 @@
         fail($sformatf("unexpected AXI4-Stream beat: dest %h last %b keep %h data %h", m_axis_tdest, m_axis_tlast, m_axis_tkeep, m_axis_tdata));
       unit_exempt = !unit_free && nal_unit_single[nal_first[picture_at(expect_index)] + expect_line];
       unit_mtu = unit_free ? free_mtu : pic_mtu[picture_at(expect_index)];
-      if (m_axis_tdata[7:0] != 8'h65 && m_axis_tdata[7:0] != 8'h61)
-        fail($sformatf("NAL header byte %h", m_axis_tdata[7:0]));
+      unit_header = m_axis_tdata[7:0];
+      if (unit_free) begin
+        if (unit_header != 8'h65 && unit_header != 8'h61 && unit_header != 8'h01)
+          fail($sformatf("NAL header byte %h", unit_header));
+      end else begin
+        unit_picture = picture_at(expect_index);
+        unit_first_mb = nal_unit_first[nal_first[unit_picture] + expect_line];
+        if (unit_header != header_byte_of(unit_picture))
+          fail($sformatf("NAL header byte %h in picture %0d (idr %b, p_picture %b, non_ref %b), expected %h",
+                         unit_header, unit_picture, picture_record[unit_picture][72], picture_record[unit_picture][73],
+                         picture_record[unit_picture][75], header_byte_of(unit_picture)));
+      end
+      head_rbsp.delete();
+      head_zeros = 0;
+      head_skip = 1'b1;
+      head_done = unit_free;
     end
     in_packet = 1'b1;
     unit_bytes += bytes;
+    if (!head_done) begin
+      collect_head();
+      check_slice_header(m_axis_tlast);
+    end
 
     if (unit_free) begin
       assert (unit_bytes <= free_mtu)
@@ -953,6 +1206,7 @@
                        line + 1, nal_picture[line], nal_dest[line], nal_last[line], nal_keep[line], nal_data[line],
                        m_axis_tdest, m_axis_tlast, m_axis_tkeep, m_axis_tdata));
       expect_line++;
+      if (m_axis_tlast) note_unit();
     end
 
     if (m_axis_tlast) begin
@@ -1175,6 +1429,9 @@
              schedule.size(), beats_accepted, units_out, redo_taken, stale_seen, cycle);
     $display("stats: %0d barrier waits, %0d late re-requests, %0d held transfers, %0d settings written, %0d during a load, %0d core resets, %0d register port resets",
              barrier_waits, late_rerequests, holds_met, settings_written, loads_caught, core_resets, sys_resets);
+    $display("stats: %0d slice headers checked", headers_checked);
+    if (test_name == "regs" && !kind7_checked) fail("regs: the record with mb_kind 7 was not sent");
+    if (kind7_checked) $display("stats: record with mb_kind 7 dropped with format_err, its block beat as well");
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1424,6 +1681,7 @@
       fail($sformatf("%0d notices or re-requests held while the next picture was offered, the case holds %0d pictures", holds_met, holds_needed));
     if (late_min >= 0 && late_rerequests < late_min)
       fail($sformatf("%0d re-requests after their picture's last beat, the case needs %0d", late_rerequests, late_min));
+    check_nonref_reached();
     if (test_name == "workload") report_window();
   endtask
 
@@ -1861,6 +2119,49 @@
     reg_expect(ADDR_STATUS, 32'd4, "STATUS after core reset");
     reg_write(ADDR_STATUS, 32'd4);
     reg_expect(ADDR_STATUS, 32'd0, "STATUS after clearing format_err");
+    run_kind7();
+  endtask
+
+  // A record with mb_kind 7 is dropped without an error while the ingress waits for a picture start.
+  // Where a record is due it sets format_err and is neither coded nor counted, and so is every block
+  // beat after it, while the next record is taken as usual.
+  task automatic run_kind7();
+    logic [31:0] committed;
+    logic [31:0] recount;
+    logic [255:0] kind7 = idr_record(1, 6'd0);
+    kind7[34:32] = 3'd7;
+    reg_read(ADDR_MB_COUNT, committed);
+
+    send_raw('{1'b1}, '{kind7});
+    reg_expect(ADDR_STATUS, 32'd0, "STATUS after a record with mb_kind 7 before the picture start");
+
+    send_raw('{1'b1, 1'b1}, '{idr_record(0, 6'd0), kind7});
+    reg_expect(ADDR_STATUS, 32'd4, "STATUS after a record with mb_kind 7");
+    reg_expect(ADDR_MB_COUNT, committed + 1, "MB_COUNT after a record with mb_kind 7");
+    reg_write(ADDR_STATUS, 32'd4);
+
+    send_raw('{1'b0}, '{{16{16'h0001}}});
+    reg_expect(ADDR_STATUS, 32'd4, "STATUS after a block beat behind a record with mb_kind 7");
+    reg_write(ADDR_STATUS, 32'd4);
+
+    send_raw('{1'b1}, '{idr_record(1, 6'd0)});
+    reg_read(ADDR_MB_COUNT, recount);
+    if (recount !== committed + 2) fail($sformatf("MB_COUNT %0d after the record behind mb_kind 7, expected %0d", recount, committed + 2));
+    reg_expect(ADDR_STATUS, 32'd0, "STATUS after the record behind mb_kind 7");
+    core_reset_pulse(8);
+    repeat (30) @(negedge sys_clk);
+    reg_expect(ADDR_STATUS, 32'd0, "STATUS after core reset");
+    kind7_checked = 1'b1;
+  endtask
+
+  task automatic send_raw(input bit headers[$], input logic [255:0] beats[$]);
+    raw_header = headers;
+    raw_data = beats;
+    raw_sent = 1'b0;
+    raw_beat = 1'b1;
+    while (!raw_sent) @(posedge clk);
+    raw_beat = 1'b0;
+    repeat (30) @(negedge sys_clk);
   endtask
 
   // an IDR picture's first record: I_NxN, QP 26, luma pattern 15, every Intra4x4PredMode DC
@@ -2125,14 +2426,25 @@
       end
       default: case_name = test_name;
     endcase
+    // the non-reference pictures follow the MTU edges in the run of the sign-off
+    if (test_name == "mtu_edges") then_name = "nonref";
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("repeat=%d", repeat_count));
 
     read_config();
-    read_beats();
-    read_nal();
-    read_redo();
+    if (then_name != "") append_config(then_name);
+    size_pictures();
+    read_beats(case_name, 0, then_base < 0 ? pictures : then_base);
+    read_nal(case_name, 0, then_base < 0 ? pictures : then_base);
+    read_redo(case_name);
+    if (then_name != "") begin
+      read_beats(then_name, then_base, pictures);
+      read_nal(then_name, then_base, pictures);
+      read_redo(then_name);
+    end
+    index_redo();
     check_case();
     if (test_name == "core_reset") redo_stall_pct = 20;
     if (test_name == "stress") begin
@@ -2159,8 +2471,9 @@
     foreach (header_cycle[i]) header_cycle[i] = 0;
     gate_closed = new[schedule.size()];
     foreach (gate_closed[i]) gate_closed[i] = 1'b0;
-    $display("test %s, case %s: %0d by %0d macroblocks, %0d pictures, MTU %0d, R %0d, gaps %0d%%, stalls %0d%%, seed %0d",
-             test_name, case_name, width, height, schedule.size(), mtu, redo_latency, in_gap_pct, out_stall_pct, seed);
+    $display("test %s, case %s%s: %0d by %0d macroblocks, %0d pictures, MTU %0d, R %0d, gaps %0d%%, stalls %0d%%, seed %0d",
+             test_name, case_name, then_name != "" ? {" then ", then_name} : "", width, height, schedule.size(), mtu,
+             redo_latency, in_gap_pct, out_stall_pct, seed);
 
     power_up();
     case (test_name)
