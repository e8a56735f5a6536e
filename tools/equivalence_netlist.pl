#!/usr/bin/env perl
# a copy of a netlist or reference for the equivalence job, with outputs taken off and named
# multiplexer cells replaced by a buffer from their first input
use strict;
use warnings;
use Getopt::Long;

my @ports;
my @muxes;
GetOptions('remove-port=s' => \@ports, 'mux-to-buffer=s' => \@muxes) && @ARGV == 2
  or die "usage: equivalence_netlist.pl [--remove-port NAME].. [--mux-to-buffer INSTANCE].. IN OUT\n";
my ($in, $out) = @ARGV;

open(my $source, '<', $in) or die "equivalence_netlist: cannot read $in\n";
my $text = do { local $/; <$source> };
close($source);

for my $port (@ports) {
  my $name = quotemeta($port);

  # port list and declaration
  $text =~ s/(\bmodule\s+\S+\s*\([^;]*?),\s*$name\b/$1/
    or $text =~ s/(\bmodule\s+\S+\s*\()\s*$name\s*,\s*/$1/
    or die "equivalence_netlist: $port is not in the port list of $in\n";
  $text =~ s/\boutput(\s+\[[^\]]*\])?\s+$name\s*;/wire$1 $port;/
    or die "equivalence_netlist: no output declaration of $port in $in\n";

  # A layout tool writes the port's own net as an assign when the net has another name, and a net
  # inside may still be named like the port bit. That net is renamed, so the two stay apart.
  my @bits = $text =~ /^\s*assign\s+$name\[(\d+)\]\s*=/mg;
  my @declarations;
  for my $bit (@bits) {
    my $inner = "${port}_inner_$bit";
    my $count = ($text =~ s/(?<![\w\\])$name\[$bit\](?!\s*=)(?=\s*\))/$inner/g);
    push @declarations, " wire $inner;\n" if $count;
  }
  $text =~ s/(^\s*wire(\s+\[[^\]]*\])?\s+$name\s*;\n)/$1 . join('', @declarations)/me if @declarations;
}

for my $mux (@muxes) {
  my $name = quotemeta($mux);
  my $count = ($text =~ s{\b(AO22x\w+)\s+(\\$name\s+)\((.*?)\);}{
    my ($cell, $instance, $pins) = ($1, $2, $3);
    my ($input) = $pins =~ /\.A1\(\s*([^()]*?)\s*\)/;
    my ($output) = $pins =~ /\.Y\(\s*([^()]*?)\s*\)/;
    defined $input && defined $output or die "equivalence_netlist: $mux has no A1 or Y\n";
    "BUFx2_ASAP7_75t_R $instance(.A($input ), .Y($output ));"
  }gse) || 0;
  $count == 1 or die "equivalence_netlist: $count cells named $mux in $in, where one was due\n";
}

open(my $target, '>', $out) or die "equivalence_netlist: cannot write $out\n";
print $target $text;
close($target);
