set ::so::volts "0.7"
set ::so::ohms [list "M6" "0.38" "V6" "8.2" "M7" "0.401" "V7" "8.2" "M8" "0.401" "V8" "6.3" "M9" "0.401"]
set ::so::sources [list [list "M9" [list "4200" "5200" "5800" "6800"]]]
