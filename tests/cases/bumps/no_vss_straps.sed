# Drop the M9 straps of VSS from the special nets
/^ *- VSS /,/;$/{/ M9 /d}
