--- a/model/prase_model.py
+++ b/model/prase_model.py
@@ -436,6 +436,8 @@
     z_q = register(element.q * h_i - element.i * h_q, 29)
     l_i = sat(z_i >> shift, 8, "llr")
     l_q = 0 if bpsk else sat(z_q >> shift, 8, "llr")
+    if element.pilot:
+        l_i = l_q = 0
     limit = 127 if bpsk else 90
     posterior = (clamp(2 * l_i, limit, "posterior"), clamp(2 * l_q, limit, "posterior"))
     return (l_i, l_q), posterior, (z_i, z_q)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -357,8 +357,8 @@
     desc = pm.Descriptor(4, 12, 1, False, 2, 4, 0x33)
     beats = [pm.Beat(True, True, 0x33, 0xF, ((1000, 0),) * 4)]
     expected = pm.run([desc], beats)
-    # second iteration on the model channel: the rotation leaves h_q = 1, so Q reads -1
-    assert [item.word() for item in expected.out] == [0x3_33_FF7F_FF7F_FF7F_FF7F]
+    # every element is a pilot, so each pair goes out as an erasure
+    assert [item.word() for item in expected.out] == [0x3_33_0000_0000_0000_0000]
     assert expected.results == [pm.Result(0x33, 0, 0, 65535)]
     assert expected.drops == []
 
