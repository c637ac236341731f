+test=lane_spacing +size=full
+test=lane_gaps +size=full
+test=lane_header +size=full
+test=lane_restart +size=full
+test=lane_traces +size=full
+test=ppm_fast +seed=1
+test=ppm_fast +seed=2
+test=ppm_fast +seed=3
+test=ppm_fast +seed=4
+test=ppm_fast +seed=5
+test=ppm_fast +seed=6
