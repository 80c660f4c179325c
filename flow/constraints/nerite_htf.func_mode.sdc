# nerite_htf functional mode, scan held off

# Hold the scan enable low
# In functional operation scan_en is tied low. The shift mode times its
# changes at the tester period.
set_case_analysis 0 [get_ports scan_en]
