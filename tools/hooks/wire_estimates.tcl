# Estimates from the extraction rules where a level sets estimate_from_extraction. With the
# wire values alone, placement, tree and repair estimates stay apart from extraction.
if {[info exists ::estimate_from_extraction] && $::estimate_from_extraction} {
  set_extraction_rules_file $::kit_extraction_rules
}
