bench +test=workload +period_ns=8.573 +so_from_ns=3173677.0 +so_to_ns=3693677.0
