--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -400,7 +400,7 @@
    * - ``0x000``
      - ``ID``
      - RO
-     - ``0x50534D01``
+     - ``0x50534D02``
      - Block identifier.
    * - ``0x004``
      - ``CTRL``
@@ -437,7 +437,8 @@
      - RW
      - 7
      - Bit 0 enables ``alarm_lof``, bit 1 ``alarm_parse``, bit 2
-       ``alarm_lost_word``.
+       ``alarm_lost_word``. Bit 3 (reset 0) also lets ``STATUS.SHORT``
+       raise ``alarm_lost_word``.
    * - ``0x01C``
      - ``PARSE_ERRORS``
      - RO, write clears
@@ -496,11 +497,17 @@
    * - ``alarm_parse``
      - ``STATUS.PARSE`` and ``ALARM_MASK`` bit 1.
    * - ``alarm_lost_word``
-     - ``STATUS.LOST`` and ``ALARM_MASK`` bit 2.
+     - ``STATUS.LOST`` and ``ALARM_MASK`` bit 2, or ``STATUS.SHORT`` and
+       ``ALARM_MASK`` bit 3.
 
 The alarms are registered on ``axi_aclk`` and follow the status bits within
 two ``axi_aclk`` cycles.
 
+A short superframe reaches the framer with zero words in place of its missing
+payload, so a system that counts such words as lost sets ``ALARM_MASK`` bit 3.
+With bit 3 at 0, ``alarm_lost_word`` follows ``STATUS.LOST`` alone, as it did
+before the bit was added. Bit 3 reads back as written.
+
 Scan
 ----
 
