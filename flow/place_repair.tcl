# Setup repair before legalization

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
