# Signal wire on Metal5, above the tile's top routing layer
# expect: routing layers

set damaged [ord::get_db_block]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set net [odb::dbNet_create $damaged stray_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $metal5 ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 150000 100000
$encoder end
puts "Case: stray_net runs 50 um on Metal5"
