# Hold repair in the ECO pads only the ends under its margin, and keeps nothing in hand elsewhere
set ::eco_hold_options {-hold_missed_only}
