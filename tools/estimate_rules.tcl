# -flow keeps the rules in force where a stage sources the platform's setRC.tcl again
set_extraction_rules_file -flow $::estimate_rules
