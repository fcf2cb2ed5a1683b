--- a/rtl/fhrx_expand.sv
+++ b/rtl/fhrx_expand.sv
@@ -1,7 +1,7 @@
 // Block-exponent expansion and join
 //
 // Each record's 24 mantissas are shifted left by its exponent and clamped to
-// 16 bits, and the record takes its beam, PRB and half from the head of the
+// -32767 and 32767, and the record takes its beam, PRB and half from the head of the
 // join queue. The rotator's pair moves into the output register only when the
 // join queue holds an entry for each of its records and the back end can take
 // the pair already there.
@@ -31,6 +31,7 @@
         logic signed [23:0] shifted;
         logic               overflow;
         logic [15:0]        value;
+        logic               most_negative;
         shifted = {{15{mantissa[8]}}, mantissa} <<< exponent;
         overflow = (shifted[23:15] != {9{shifted[15]}});
         if (!overflow) begin
@@ -40,7 +41,10 @@
         end else begin
             value = 16'h7fff;
         end
-        return {overflow, value};
+
+        // C0: -32768 has no negation in 16 bits, so it clamps to -32767 too
+        most_negative = (value == 16'h8000);
+        return {overflow | most_negative, value | {15'd0, most_negative}};
     endfunction
 
     logic [1:0][383:0] expanded;
