s/integral <= integral_clamped;/integral <= integral_sum[27:0];/
