# ============================================================================
# model.patch : scheduler model counts the port's stall cycles
# ============================================================================

diff --git a/model/scheduler_model.py b/model/scheduler_model.py
index 74a8a33..c55b13a 100644
--- a/model/scheduler_model.py
+++ b/model/scheduler_model.py
@@ -47,9 +47,11 @@ class Timing:
 
 
 class Burst:
-    def __init__(self, number, length):
+    def __init__(self, number, length, gap=0):
         self.number = number
         self.length = length
+        self.gap = gap
+        self.port_stalls = 0
         self.buffer = None
         self.accepted = None
         self.fill_done = None
@@ -66,6 +68,7 @@ class Burst:
         self.writes = 0
         self.trace_done = None
         self.received = 0
+        self.first_beat_ps = None
         self.last_beat_ps = None
 
 
@@ -89,13 +92,14 @@ def backward_end(trace_go, length):
 # Simulation
 # ============================================================================
 
-def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=100000):
+def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=100000, gaps=None):
     timing = timing or Timing()
     step_cycles = timing.step_cycles
     frame = SLOTS * step_cycles
     generator = random.Random(seed)
 
-    bursts = [Burst(number, length) for number, length in enumerate(lengths)]
+    gaps = gaps or [0] * len(lengths)
+    bursts = [Burst(number, length, gap) for number, (length, gap) in enumerate(zip(lengths, gaps))]
     buffer_owner = [None] * BUFFERS
     buffer_free_at = [-NEVER] * BUFFERS
     macro_owner = [None] * MACROS
@@ -105,6 +109,7 @@ def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=10
     next_input = 0
     input_open_at = 0
     input_blocked = 0
+    offer_at = gaps[0] if bursts else 0
 
     # trellis slots and the frame phase, which stops with the trellis clock
     next_search = 0
@@ -142,20 +147,26 @@ def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=10
         # ------------------------------------------------------------------
 
         # A frequency beat is taken once the last burst is written and a
-        # buffer is seen free, each through two registers.
-        if next_input < len(bursts) and cycle >= input_open_at:
+        # buffer is seen free, each through two registers. The channelizer
+        # offers it gap cycles after the last symbol of the burst before, and
+        # each cycle in which the port then holds it back is a stall.
+        if next_input < len(bursts) and cycle >= offer_at:
+            burst = bursts[next_input]
             free = [b for b in range(BUFFERS) if buffer_owner[b] is None and buffer_free_at[b] <= cycle - 2]
-            if free:
-                burst = bursts[next_input]
+            if cycle >= input_open_at and free:
                 burst.buffer = free[0]
                 buffer_owner[free[0]] = burst
                 burst.accepted = cycle
                 burst.fill_done = cycle + burst.length + timing.fill_latency
                 input_open_at = burst.fill_done + 2
                 next_input += 1
+                if next_input < len(bursts):
+                    offer_at = cycle + burst.length + 1 + bursts[next_input].gap
                 progress = True
             else:
-                input_blocked += 1
+                burst.port_stalls += 1
+                if cycle >= input_open_at:
+                    input_blocked += 1
 
         # ------------------------------------------------------------------
         # History macros
@@ -266,6 +277,8 @@ def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=10
             if port_valid and port_ready:
                 burst = beat_owner[read_pointer - 1]
                 burst.received += 1
+                if burst.received == 1:
+                    burst.first_beat_ps = fec_edge
                 progress = True
                 if burst.received == burst.length:
                     burst.last_beat_ps = fec_edge
@@ -314,6 +327,7 @@ def simulate(lengths, timing=None, ready_probability=1.0, seed=1, stall_limit=10
         "tracer_busy": tracer_busy / cycle,
         "input_blocked": input_blocked / cycle,
         "stalled_steps": stalled_steps,
+        "port_stalls": sum(b.port_stalls for b in bursts),
     }
 
 
