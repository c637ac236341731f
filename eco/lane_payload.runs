+test=lane_payload +size=full
+test=lane_payload +size=signoff
