set box [[$block findInst u_ram_1] getBBox]
set cell [$block findInst logic0]
$cell setLocation [expr { [$box xMax] + $dbu }] [expr { [$box yMin] + 10 * $dbu }]
