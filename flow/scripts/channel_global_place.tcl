# After global placement: scan chains, shared ties, the ADC clock mux, strip buffers on nets that cross the SRAM column, then spare cells
set scripts [file dirname [info script]]
source [file join $scripts scan_stitch.tcl]
source [file join $scripts share_ties.tcl]

# Global placement leaves the ADC clock mux near its pin, but the north band
# is full, and legalization after the clock tree pushed it 390 um down into
# the even lane band. The clock from the north pin then ran over the top
# SRAM, where the global router finds no vertical track. The mux is fixed
# on a site under its pin, so that its neighbours move instead.
set block [ord::get_db_block]
set mux [$block findInst u_adc_clock_mux/u_cell]
set pin [[$block findBTerm adc_clk] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMax] - 3 * [[$mux getMaster] getHeight]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] row_x row_y
        $mux setOrient [$row getOrient]
        $mux setLocation [expr {$row_x + ($x - $row_x) / $site * $site}] $row_y
        $mux setPlacementStatus FIRM
        break
    }
}
if {[$mux getPlacementStatus] ne "FIRM"} {
    utl::error FLW 941 "no row under the adc_clk pin for the ADC clock mux"
}

source [file join $scripts strip_buffers.tcl]
source [file join $scripts spare_cells.tcl]
