# routing channel between east-west neighbours, in um
set channel_width 50
