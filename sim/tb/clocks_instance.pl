#!/usr/bin/perl
# Prints the instance name of ght_clocks in the given top-level file
local $/;
my $text = <>;
$text =~ s{//[^\n]*}{}g;
print $1 if $text =~ /\bght_clocks\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?\s*(\w+)\s*\(/;
